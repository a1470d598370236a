Rhodizite-MCF design plan
=========================

Rhodizite-MCF is the muon shower cluster finder of one endcap of the muon
trigger. It bins the hits of four chamber stations into eta-phi maps, links
dense cells into clusters, totals each cluster from the stored hits, matches
clusters across stations and sends one 64-bit trigger word for every window of
eight bunch crossings. It stores every hit through the level-1 latency and
replays the hits of an accepted crossing on the readout stream.

This build is the IHP SG13G2 second source of the sky130 part. Both builds
share the RTL, the pin order and the cycle timing. Only the memory wrapper
(``hitlist_ram``) and the clock gate wrapper (``clock_gate``) differ. The ports,
word formats and registers are given in the interface note, which this plan
does not repeat.

Levels and clocks
-----------------

One station partition, ``mcf_station``, is hardened and placed four times in
the top level, ``mcf_top``, as ``u_station0`` to ``u_station3`` from north to
south.

======== =============================== ======== =============================
clock    period                          pin      clocks
======== =============================== ======== =============================
clk_core 9.98 ns in func, 40 ns in shift west     data path and partitions
pclk     40 ns in both modes             south    APB bridge only
======== =============================== ======== =============================

The clocks are asynchronous. Uncertainty is 0.30 ns for setup and 0.05 ns for
hold. Setup is closed at slow_1p08V_125C and hold at fast_1p32V_m40C and
slow_1p08V_125C, with 5% derates on cells and nets.

===== ======= ========= ===========================
mode  scan_en test_mode clocks
===== ======= ========= ===========================
func  0       0         clk_core 9.98 ns, pclk 40 ns
shift 1       1         both 40 ns
===== ======= ========= ===========================

Clock distribution
~~~~~~~~~~~~~~~~~~

Each target below serves a budget. Arrivals are the late arrivals of
clk_core at register clock pins without derates, on sign-off's parasitics,
as the project's clock report (``make clock-report``) measures them for each
level and flat.

======================================== ========== ========== ==============================
target                                   slow       fast       budget it serves
======================================== ========== ========== ==============================
skew among one level's registers         0.30 ns    0.15 ns    setup uncertainty; hold of a
                                                               direct register link
skew among all registers, flat           0.30 ns    0.15 ns    the same, across partitions
offset of the top's mean arrival from    0.30 ns    0.15 ns    the partitions' port budgets
the stations' mean arrival
======================================== ========== ========== ==============================

- At the slow corner the pipeline's stages were planned on the period less
  the 0.30 ns setup uncertainty. A skew within the same 0.30 ns leaves every
  stage the time it was planned with, in the worst case of an early capture.
- At the fast corner a register that drives the next one with no logic
  between (a shift register, a pipeline copy, a scan link) must meet hold
  without a delay cell. A scan flop's clock-to-output is at least 0.118 ns
  there, its hold requirement at small slews is -0.095 ns, and the hold
  uncertainty is 0.05 ns, so such a link meets hold with up to
  0.118 + 0.095 - 0.05 = 0.163 ns of skew, which we round down to 0.15 ns.
- A partition's port budgets (6.0 ns from the mean clock arrival on each
  side) assume that the top's registers and the station's registers see the
  clock at the same mean time. An offset moves time from one side of the
  boundary to the other, and at the fast corner a register on one side
  drives a register on the other with little logic, so the offset takes the
  skew targets.
- Insertion delay has no target of its own. It is what the chip's clock
  source must allow for, and the integration notes give it at each corner.

clk_core enters at the middle of the west edge and pclk at the south edge.
The top's clock script finds each clock pin by query and places a
sg13g2_buf_16 beside it, kept by dont_touch, that takes the pin's whole load,
so that the chip's clock driver sees one buffer input and about 20 um of
wire. Left to itself the tree builder had put the clk_core root in the
middle channel, 1 mm from the pin (run 44). The tree builder takes clk_core
from the root buffer into the west strip, to the west strip's registers, and
through the middle channel to the east strip.

The four stations' clock pins, on their west edges, get a trunk of their
own (run 61). Left to the tree builder they had hung on unlike nets, 24 to
138 ps apart on the routed wires, and moved with any change to the tree
stage (runs 54 and 60). The tree is built with the station pins on it, so
that the top's own tree is the tree builder's, and the pins then leave it
with the cells that drove only them. A sg13g2_buf_16 midway between the
pins of stations 0 and 1 drives that pair, another midway between stations
2 and 3 the other pair, and a third midway between those two drives both,
from the clk_core root buffer. The script finds every position by query
from the root net and the pins, fixes the drivers in one column of the west
strip, mirrored about the head's row, and stops if the legs of one net
differ by more than a row. The trunk's nets have a wiring rule of double
width and spacing below TopMetal1, keep to Metal5 and TopMetal1, where the
input bus leaves room, and are routed first within 5% of their pins' half
perimeter. The four pins then arrive within 8 ps at the slow corner and
4 ps at the fast one on the flow's extraction.

The tree builder balances the top's registers against each station's timing view, whose largest clock tree path is the
latest register inside the station (1.61 ns at the slow corner), so the top's
registers come out 0.17 to 0.29 ns later than the stations' mean. The clock
script of the top (flow/mcf_top/clock.tcl) then measures that offset against
the view's clock tree paths, read at the slew that the station pins see, and
puts equal stages ahead of the trunk or ahead of the top's tree, a step at a
time, each kept where it lowers the larger flat skew over its target, or
leaves it and lowers the larger offset over its target. A step may instead
make one level of the trunk a size smaller, where the slew at the pins stays
under 0.12 ns at the typical corner. The step must be
small against the offset. A sg13g2_buf_2 on the station's 73 fF clock pin
moved it 0.23 ns a step, and on run 42's layout that left the top's
registers 0.06 ns before the stations' mean and the flat skew at 0.301 ns.
A sg13g2_buf_8 moves it about 0.10 ns a step at the slow corner and
0.045 ns at the fast one. On the 0.1.3 cell views the stations' tree and
the top's scaled alike from slow to fast, and two steps chosen at the slow
corner left the top within 0.04 ns of the stations at both corners (run
44). On the 0.1.4 views the stations' tree keeps 0.465 of its slow delay at
the fast corner and the top's registers 0.424, so the steps are chosen
against both corners, and the window that meets both flat skew targets is
about one stage wide (run 61): the flat skew is 0.276 ns at the slow corner
and 0.120 ns at the fast one on the flow's extraction, 24 and 30 ps under
the targets.

The top's tree is built of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16
alone, and its leaves aim at 60 ps of slew at the registers (run 66). With
the tree builder's own choice of cells, the top's latest registers at the
fast corner hung on the inverters of gated branches and on sg13g2_buf_2
leaves of up to eight registers: against the tree stage's estimate the
routed wires put the registers behind cells of drive 1 and 2 up to 0.023 ns
(fast) and 0.056 ns (slow) later than the average register, and the top's
own skew on the flow's extraction was 0.256 ns at the slow corner and
0.125 ns at the fast one (run 65). With these cells it is 0.150 and 0.112 ns
(run 66).

On the routed wires the top's tree reached the west strip about 0.14 ns
before the east strip at the slow corner, which the tree builder's
estimates had not shown (run 51). The top's ECO therefore measures every
leaf clock net on the extracted wires and puts a buffer of the leaf
driver's size at the centre of the registers of each leaf that arrives
early at both corners by more than half of what a sg13g2_buf_2 adds (run
60). A trim then works on the end of the flat span at the fast corner that
lies in the top: a driver on the clock path of the top's earliest or latest
register takes one size either way, a step at a time, each step timed on
the extracted wires, while the top's latest register at the slow corner
moves at most 0.02 ns, the flat skew at the slow corner stays within its
target and the clock pins stay under 0.12 ns of slew at the typical corner
(runs 54 and 66). Last, the station balance is taken further there a
measured step at a time (run 52). The balance and the trim judge by the
clock report's measure, late arrivals without derates, each station's
registers spanning its pin's arrival plus its view's smallest and largest
clock tree paths at the pin's slew; the views came within 0.022 ns of the
stations' registers (run 66). The flat skew is then 0.252 ns at the slow
corner and 0.112 ns at the fast one on the flow's extraction (run 66).

Clock gates are placed by their registers before the tree is built, where
all of a gate's registers stand in one strip of the top, so that the gated
net is short and the tree balances through the gate. In the station the
gates stay where placement put them: moving them raised its skew at the fast
corner from 0.094 to 0.115 ns.

Resets
~~~~~~

Each clock has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer in the top: ``rst_n`` for clk_core and
``presetn`` for pclk. The release of rst_n is a timed input (4.0 ns, like the
hits), checked at the first synchronizer flop, because it sets the window
frame: an untimed release could start the frame one cycle off from the hit
source. The partitions take the synchronized core reset from the top and
retime it once at their west edge. In test_mode every synchronizer and the
partition's retime flop are bypassed, so the tester owns reset and no scan
flop drives a reset while a chain shifts.

The raw rst_n also sets a core-in-reset flag in the pclk domain at once. The
flag is released two pclk edges after rst_n rises and is then passed through
a two-flop pclk synchronizer that rst_n does not set, so every bridge flop sees
it at one edge. The bridge ends any transfer that is outstanding while the
synchronized flag is set with an error. After it sees an acknowledge, the
bridge waits three more pclk edges with the flag clear before it ends the
transfer normally, which covers a core reset that came before the
acknowledge. The core's request synchronizer resets to 1, so a request that is
still high after a core reset is not taken as new: the core serves a request
only after it has seen the request low. For 20 cycles after its reset ends the
core answers every request with an error and changes nothing, because the
bridge sees a short core reset up to three pclk edges late and would end a
transfer served in that time with an error although its write had landed.

The reset behaviour at the ports is given in the interface note under Reset.

Pipeline and latency
--------------------

L is the cycle in which slot 19 of window w is on the pins. Stage L+k is the
register loaded at the edge that ends cycle L+k-1, so the input register is
L+1 and the trigger word register, whose output is ``trig_valid``, is L+56.

======== ============================================ ==============
cycle    step                                         unit
======== ============================================ ==============
L+1      input register                               top, west
L+2      station decode, lane choice, excess count    router
L+3      partition input register                     station
L+4      occupancy update, hit-list write address     occupancy map
L+5      dense flags and in-pair links of pair 0      sweep
L+6-23   label column pairs 0 to 17                   sweep
L+24     link column 35 to column 0                   sweep
L+25     resolve label roots and phi extents          sweep
L+26-41  read address register, 16 entries per lane   hit list
L+27-42  SRAM access                                  hit list
L+28-43  read data registered at the SRAM pins        hit list
L+29-45  label lookup and accumulation                totals
L+46     records final                                totals
L+47-48  records leave the partition in two beats     station
L+49     combiner input register (second beat)        combiner
L+50-55  candidates, matches, groups, choice, format  combiner
L+56     trigger word register                        top, east
======== ============================================ ==============

Every stage takes one window every 20 cycles. The sweep uses all 20 (18 pairs,
the wrap link and the resolve), so it cannot grow. Two of the 58 allowed
cycles are spare.

Station partition
-----------------

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered next to its pin on both sides of the
boundary, and the wire between gets a whole cycle.

================= ===== === ==== ===============================================
port              width dir edge meaning
================= ===== === ==== ===============================================
clk_core          1     in  west core clock
rst_core_n        1     in  west synchronized core reset from the top
test_mode         1     in  west bypasses the reset retime flop
scan_en           1     in  west scan shift enable
scan_in           2     in  west chain inputs
lane_valid        2     in  west one bit per lane
lane_data         64    in  west lane k is bits 32k+31 to 32k
win_start         1     in  west high with the lanes of slot 0
win_number        6     in  west window number mod 64 of the lanes
cfg_threshold     3     in  west dense threshold, 1 to 7
scan_out          2     out east chain outputs
rec_valid         1     out east high for the two record beats
rec_first         1     out east high on the first beat
rec_data          153   out east slots 0 to 3, then slots 4 to 6 and the flag
replay_req        1     in  east start a replay
replay_window     6     in  east window of the replay mod 64
replay_crossing   3     in  east crossing of the replay
replay_credit     1     in  east one word drained by the top
replay_valid      1     out east replay word valid
replay_data       32    out east replay hit word
replay_done       1     out east replay ended, with the two flags below
replay_truncated  1     out east stopped by the age guard
replay_overflow   1     out east a lane of that window held over 16 hits
slot_ovf_inc      2     out east components that found no slot this cycle
list_ovf_inc      2     out east hits not stored this cycle
================= ===== === ==== ===============================================

The partition budget follows from the top's plan. A top register drives each
partition input across up to 2.5 mm of strip, which takes about 2.5 ns with
repeaters at the slow corner. The partition therefore sees its inputs 6.0 ns
after the mean clock arrival and drives its outputs with 6.0 ns of the period
left for the top. Both leave 3.68 ns inside the partition after uncertainty,
for a buffer and the port register.

Records
~~~~~~~

A cluster record is 38 bits, most significant first: valid, unstored,
phi_lo[5:0], phi_hi[5:0], eta_lo[1:0], eta_hi[1:0], size[5:0], tmin[6:0],
tmax[6:0]. A beat is 38 ceil(N_SLOTS / 2) + 1 bits. With N_SLOTS = 7, the
first beat carries slots 0 to 3 (slot 0 in the low bits) and bit 152 as 0,
and the second carries slots 4 to 6, an all-zero fourth record and, in bit
152, the flag that a component found no free slot in this window. The top
counts a beat only with rec_valid high, rec_first high on the first beat and
low on the second. A slot that is not a valid record is all zeros, and
rec_data is 0 outside the two beats.

N_SLOTS is 7. The first synthesis gave 17,748 cells at 7 slots and 18,900 at
8, so 7 comes nearest the 18,000-cell estimate. The run records give the
counts.

Occupancy map
~~~~~~~~~~~~~

Each cell holds a 3-bit count that saturates at 7 and an unstored bit. Hits
accumulate in a write buffer of 4 x 36 cells. At the start of the next window
the whole buffer moves into the sweep buffer and the write buffer starts again
from that window's first hits, so the sweep of window w reads a copy that the
hits of window w+1 never touch. Pair 0 is read from the write buffer in the
cycle of the move. Each kept hit adds one to the count of its cell (eta, phi),
and two hits of one cycle in one cell add two. A hit that is binned but not
stored in its lane sets the cell's unstored bit.

A cell is dense when its count is at least THRESHOLD. The threshold is taken
once per window, at the start of the window's sweep.

Sweep and labels
~~~~~~~~~~~~~~~~

Clusters are 8-connected groups of dense cells on the 4 x 36 map, with phi
cyclic and eta not: cells (e, c) and (e', c') are neighbours when
abs(e - e') <= 1 and the cyclic distance of c and c' is at most 1. The sweep
labels them with N_SLOTS slots in this order, which the reference model
repeats exactly.

Pair p holds columns 2p and 2p+1. Its cell index is 4(c - 2p) + e.

1. The local components of pair p are the connected groups of its dense cells.
2. Each local component touches the labels of the previous column (2p - 1,
   none for p = 0) held by cells adjacent to its cells in column 2p.
3. Local components and the label slots that they touch form a graph. In each
   of its connected groups that holds a slot, all its slots merge into the
   lowest one, and every local component of the group takes that label.
4. A local component that touches no slot takes the lowest free slot, in the
   order of the components' lowest cell index. When none is free it takes no
   label and the slot overflow count grows by one. A slot taken in a window
   is not free again in that window, also after it is merged.
5. Merging slot r into m makes m the root of r and of every slot whose root
   was r, joins their eta and phi extents and ORs their unstored flags.

After pair 17, the wrap step links each labeled dense cell of column 35 to
each labeled dense neighbour in column 0 and merges their roots in the same
way. The resolve step then fixes the root of each slot. A slot is a valid
record when it was taken in this window and is its own root.

A labeled component's columns always form a cyclic run. Its record's phi_lo
and phi_hi are the first and last column of that run, taken in increasing
phi: a cluster on columns 34, 35, 0 and 1 has phi_lo 34 and phi_hi 1. A
cluster on all 36 columns has phi_lo 0 and phi_hi 35. eta_lo and eta_hi are the
lowest and highest row of its labeled cells. unstored is the OR of its cells'
unstored bits.

Unlabeled dense cells, from components that found no slot, belong to no
record.

Hit lists
~~~~~~~~~

Each lane has one ``hitlist_ram`` of 1024 x 32 bits: 64 regions of 16
entries, region = window mod 64, and a count table of 64 entries of 5 bits in
flops. The first 16 hits of a lane and window are written to entries 0 to 15
of the region. Later hits are binned but not stored: they set their cell's
unstored bit, add to LISTOVFk, and set the count to 17, which marks the region
as overflowed. The count of a region is cleared when its window starts.

The wrapper has one write port and one read port. The address comes from a
register in the caller, the macro samples it at the next edge, and the wrapper
registers the read data at the edge after that, so data is in a flop two
edges after the address register is loaded. On IHP the wrapper is one
RM_IHPSG13_2P_1024x32_c2_bm_bist, write on port A and read on port B, with
A_DLY and B_DLY tied to 1, BIST inputs tied off and the bit mask all ones. On
sky130 it is two sky130_sram_2kbyte_1rw1r_32x512_8 banked by address bit 9,
written on port 0 and read on port 1.

Read port schedule
~~~~~~~~~~~~~~~~~~

Read port B of each lane runs a 20-cycle frame aligned with the re-read. Slots
0 to count - 1 re-read the previous window's region for the totals (count is
that region's fill, at most 16). The remaining slots, at least 4 a frame,
serve the replay. The read port never reads the region that the write port is
writing: the re-read reads the last window, and the age guard stops a replay
before its window is 64 windows old. The testbench asserts this.

Totals
~~~~~~

For every stored hit of the re-read window, the totals look up the label of its
cell in the label map of that window (L+29) and the label's root (L+30). Hits
in a cell without a label are skipped. The root's size grows by one
(saturating at 63) and its tmin and tmax take the hit's time (L+31 to L+46).
A record whose size is 0 has tmin and tmax of 0. The label map is
double-buffered: the buffer that the sweep writes moves to the lookup buffer
in the wrap cycle, since the re-read of window w overlaps the sweep of window
w+1. The records take the resolved extents at L+28.

Replay
~~~~~~

On replay_req the station reads the entries of the requested region in both
lanes, in the read port's replay slots, and keeps the words whose bx field
equals the requested crossing. The fill counts are taken when the request
arrives, and a request that arrives during a replay is ignored. Reads are
issued only while the station's 8-word queue has room for every read in
flight. The station may hold 4 words that the top has not credited, and
starts with 4 credits after reset. It stops issuing reads when both lanes are
read, or when (window of the lanes - requested window) mod 64 reaches 63;
reads already in flight still deliver their words. One cycle after the last
word it raises replay_done for one cycle with replay_truncated and
replay_overflow. replay_data and the two flags are 0 when not valid.

The partition's retime flop asserts its reset at once and releases it at the
first edge after rst_core_n rises. The top sends window 0's win_start later
than that. Records stay invalid for windows that started before the first
win_start after reset. slot_ovf_inc is at most 2, because a column pair holds
at most two local components that can need a slot, and list_ovf_inc at most
2. Before the chains are stitched, scan_in passes through one flop to
scan_out.

Top
---

Router
~~~~~~

Each cycle the router takes the eight input streams in order. A valid hit
with phi above 35 is dropped and counted in ILLEGAL. Of the other valid hits,
each station keeps the first two in stream order and counts the rest in its
EXCESS counter. When a station keeps two hits, the first goes to lane 0 and
the second to lane 1. A lone hit goes to the lane that the station's toggle
names, and the toggle flips, so its two lanes never differ by more than one hit
in a window and a station can store 32 hits a window. The toggles reset to
lane 0 with rst_n and carry over from one window to the next.

Window timer
~~~~~~~~~~~~

The timer counts slots 0 to 19, the window number and the crossing counter
mod 3564. It starts in slot 0 of window 0 in the first cycle after the core
reset ends. It sends ``win_start`` and ``win_number`` to every partition with
the same pipeline depth as the lanes.

Combiner
~~~~~~~~

The combiner forms the trigger word of each window from the records of the
four stations, as follows.

1. A station's candidate is its valid record of largest size, the lowest slot
   among equal sizes. A station without a valid record has no candidate.
2. Two candidates match when their phi runs, each widened by one column on
   both sides, share a column (cyclically).
3. Each candidate seeds a group of itself and the other stations' candidates
   that match it. Members need not match each other.
4. The group with most stations wins, then the one with the largest total
   size, then the one whose seed has the lowest station number.
5. The word takes phi_lo and phi_hi of the seed, the lowest eta_lo and the
   highest eta_hi of the members, the sum of their sizes, and tmin and tmax
   over the members whose size is 1 or more. Members of size 0 take no part
   in the times, and a group without a stored hit has class 7.

Only candidates take part, so a second cluster of a station never joins a
group. The choice needs 6 pairwise matches and a comparison of 4 groups,
which fits the six combiner cycles.

From release 1.3 the register STATION_MASK takes stations out of the match
(interface note, Station mask). The combiner copies it once a window, one
slot ahead of the first record beat, and a masked station's beats land with
their valid flag cleared. Both beats of a window therefore see one mask, and
everything behind the landing registers treats a masked station as one that
sent no record. The mask register stands in the register file, written
through the bridge like the other configuration, and its read bypasses the
value stage, since it stands beside the response registers. Release 1.3 made
the change by ECO on release 1.2's routed top (run 62). From release 1.4 it
is part of the RTL, and the top is built by the whole flow.

Accept queue and readout merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accept decoder turns l1a_bx into the accepted window and crossing as the
interface note states. The queue holds 4 entries, the event being served
included. The merge sends the header of the head entry, then takes one word
each cycle from any station whose buffer holds words of that event, in turn,
and sends the trailer when all four stations have raised replay_done and no
word of the event is left. Interleaving the stations is needed: sent one
station after another, four full events would take about 49 windows and the
last would reach the age guard.

The merge also asks ahead. Once a station has raised replay_done for the
event being sent, and the queue's second entry is in range, that station is
asked for the second entry at once, and at the next header only the
stations not yet asked are asked. Each buffer entry carries the parity of
its event, which turns with the station's replay_done as it lands, so the
merge takes only the words of the event being sent. A replay_done that comes
while the station's bit of that event is already set, or between a trailer
and the next header, belongs to the next event and is kept for it.

APB bridge and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge captures address, data and direction in the setup phase of a
transfer into holding registers without reset, raises a request towards the
core, waits for the acknowledge and ends the transfer. The register file on
clk_core serves the request, raises the acknowledge, and drops it when the
request falls.

The counters stand beside the router in the west strip and the response
registers beside the APB pins in the east strip, 2.6 mm apart. A read stage
(``value_read``) registers the decoded value every cycle beside the read
multiplexer, and the response registers take that copy at the serve edge, so
the multiplexer and the crossing each have a cycle. The bridge loads the
address a pclk cycle before it raises the request, and the request reaches
the core through two flops, so the copy holds the settled address's value
one edge before the serve edge. No cycle of the handshake moves. A counter is
read as it stood one core cycle before the serve edge, which lies inside the
range that the interface note gives for a read near an increment. This stage
was added after the RTL freeze: in run 31 sign-off's worst setup path ran
from the request address through the multiplexer to the read data (+0.573
ns), with three hold delay cells on each read-data input.

Replay budget
~~~~~~~~~~~~~

A region is written again 64 windows after its own window, and the age guard
stops a replay that is still reading at 63 windows, so the reads of every
served event must end within 62 windows of age. The budget counts every cycle
of an event at full occupancy, with every hit of a window in one crossing and
the re-read taking slots 0 to 15 of each frame, so that a replay reads only in
slots 16 to 19.

- An event is a header, 128 hit words and a trailer, 130 cycles at one word
  a cycle. The reads need only 4 frames, so the merge sets the pace.
- The first event's header leaves 5 cycles after its accept is sampled. Its
  request then reaches the stations in 3 cycles, waits up to 16 cycles for a
  replay slot, and its first word takes 6 more cycles through the SRAM read,
  the word filter, the station's queue and port and the merge's landing
  register. The event takes 139 to 152 cycles from its header to its
  trailer, both counted.
- A later event is asked for as each station ends the event before it,
  about 16 cycles before that event's trailer, since a station ends once its
  last words are in the merge's buffer of 4. Its first words then arrive at
  about its header, or up to 10 cycles after it when the replay slot is
  late, so it takes 130 to 140 cycles.
- The last reads of an event come about 40 cycles before its trailer, while
  the stations' queues of 8 words and the merge's buffers of 4 still hold the
  rest.

With 4 accepts queued at the oldest served age, 36 windows (LATENCY + 4 with
LATENCY at most 32), the last trailer leaves 560 to 576 cycles after the
first accept, about 28 windows, and the last reads of every lane come in the
replay slots of the 62nd window of age, the last ones before the guard. The
margin is therefore one frame. The last trailer leaves 64 windows after its
window. Without asking ahead every event took the first event's 10 to 17
extra cycles, and the fourth was cut by the guard (run 65, the accepts run
with its four accepts in each of slots 0 to 16).

Test and clock gating
---------------------

Scan is full, with mux-D scan flops swapped in after the floorplan and
stitched by placement after the first global placement. A partition has two
chains. Top chains 0 to 7 run on clk_core through a top segment and then one
partition chain (chains 2k and 2k + 1 through station k), and chain 8 runs on
pclk through the bridge. No chain mixes clocks or ends on a synchronizer's
first stage.

Clock gates use the ``clock_gate`` wrapper (IHP sg13g2_slgcp_1, sky130
sky130_fd_sc_hd__sdlclkp_1) with its test enable on scan_en. They gate each
occupancy-map buffer, each label-map buffer, the count tables, the totals, the
records and the register file, and from release 1.2 the groups listed under
Dynamic power. Synchronizers use the ``sync_cell`` wrapper,
which is the same in both builds.

Memory and clock cell map
~~~~~~~~~~~~~~~~~~~~~~~~~

The two builds differ only in the files behind ``hitlist_ram`` and
``clock_gate`` (rtl/ihp and rtl/sky130). ``sync_cell`` is plain RTL and is the
same in both.

=========== ======================================= =======================================
wrapper     IHP SG13G2                              sky130 reference
=========== ======================================= =======================================
hitlist_ram one RM_IHPSG13_2P_1024x32_c2_bm_bist,   two sky130_sram_2kbyte_1rw1r_32x512_8
            write on port A, read on port B         banked by address bit 9, write on
                                                    port 0, read on port 1
clock_gate  sg13g2_slgcp_1                          sky130_fd_sc_hd__sdlclkp_1
sync_cell   two flops with asynchronous reset       the same RTL
=========== ======================================= =======================================

Both hit-list builds load their read data into ``read_data`` two rising
edges after the caller loads the read address. The macro samples the address
at the first edge, and the wrapper's register takes the data at the second.
Only the time at which the data settles at the macro pins differs:

====== ======================================================= ================
build  read data at the macro pins after the sampling edge     captured
====== ======================================================= ================
IHP    7.30 to 7.71 ns at slow_1p08V_125C, 4.36 to 4.51 ns at  next rising
       typ_1p20V_25C, 2.68 to 2.78 ns at fast_1p32V_m55C       edge
sky130 0.38 to 0.53 ns after the falling edge, about 5.4 to    next rising
       5.5 ns at 9.98 ns (estimate, typical view only)         edge, through
                                                               the bank mux
====== ======================================================= ================

The delays are the Liberty tables of the kits' SRAM views over their slew
and load range. The IHP read leaves about 2.3 ns of the period at the slow
corner, so the macro's B_DOUT pins drive the capture flops with no logic
between.

``make sim-hitlist`` runs the testbench of the wrapper (tb/hitlist_ram_tb.sv)
on each build with the kit's macro model. It fills all 1024 words, reads
every address in order, then 1,500 random addresses, then runs 1,500 cycles of
writes and reads to different regions, and checks every read at the latency
given by HITLIST_LATENCY (2 by default). Both builds must pass at 2 and fail
at 1 and at 3.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall. The four partitions
are stacked north to south, all R0, each spanning the width between a west
strip and an east strip of top logic, with plain channels of at most 40 um
between them.

Hits enter the west edge near mid-height, and the router in the west strip
fans two lanes out to each partition's west edge. Each partition works from
west to east. Records and replay words leave each partition's east edge into
the east strip, which holds the combiner, the accept queue, the readout merge
and the register file. Trigger and readout pins are on the east edge near
mid-height, APB and scan pins on the south edge below the east strip.

Inside a partition the two SRAMs (685.49 x 385.37 um each) sit side by side
along the north edge, R0, with their pins facing south. Under them a pin band
of at least 60 um holds the read-data capture flops and the tie cells. A west
block holds arrival, the occupancy map and the sweep, and an east block holds
the label map, totals, records and replay.

Utilization is standard-cell area of the scan-inserted netlist over the core
area less macro footprints, plain channels and partition footprints. Both
levels start at 52%. The plan's estimate (flops at 63.5 um2, other cells at
10 um2, 3,050 flops a partition) was replaced by the first synthesis, which
gave the sizes below with every flop counted as its scan twin.

=========== ======= ====== ================== ================
level       cells   flops  scan cell area um2 start util.
=========== ======= ====== ================== ================
mcf_station 17,783  4,579  412,426            52.5%
mcf_top     12,261  3,090  294,782            53.4%
=========== ======= ====== ================== ================

The station's core is 412,426 / 0.52 + 528,335 um2 of SRAM = 1,321,462 um2.
The partition's height closes the outline, so it was chosen in whole rows as
the lowest partition for which the 1.3:1 top still reaches 52% with channels
of at most 40 um:

==== ================= ============ ==========
rows partition um      channel um   top util.
==== ================= ============ ==========
135  2599.2 x 517.9    37.8         55.9%
136  2580.5 x 521.6    30.2         54.1%
137  2561.8 x 525.4    22.7         52.4%
138  2543.0 x 529.2    11.3         54.1%
==== ================= ============ ==========

At 137 rows the station's core is 2551.68 x 517.86 um inside a die of
2561.28 x 525.42 um. The SRAMs sit at the north edge of the core with a
20.16 um gap and halos of 10.08 um (east, west, gap) and 4.2 um (south). The
pin band under them is 128.29 um (33 rows), well over the 60 um minimum, and
its top two rows hold the 64 read-data capture flops, each under its B_DOUT
pin. Pins are on Metal3 at a 1.26 um pitch, centred at mid-height on the west
and east edges.

The top's die is 2830.56 x 2177.28 um (1.300:1). The channels are 22.68 um
wide and each holds four rows under a soft blockage, so repeaters can sit on
the wires between the strips. The top starts at 53.4% (53.2% as the
floorplan counts it, on the scan-size area of 299,900 um2).

The two strips share 250.08 um of width. The west strip is sized by its
wires, not its cells. At its middle the router's input bus (264 bits) and the
lanes of the two northern partitions (82 pins each) run north and south side
by side, 428 wires, and the vertical layers Metal2, Metal4 and TopMetal1
give about 4.6 tracks per um. At 80% use of those tracks the strip needs 116.2 um,
rounded to 116.64 um in sites, and the east strip takes the remaining
133.44 um. The west strip's flops alone would need 46.6 um. The east strip
then holds most of the cells at a higher density, so global placement runs
at a target density of 0.85.

The hit pins are placed bit by bit across the streams (see the interface
note), so that the router chooses each lane bit beside the eight pins it
picks from, and only the lanes, not the input bus, run the length of the
strip. In the first layout the streams' pins were placed one stream after
another, and the input bus spanned the strip: about 500 wires crossed its
middle, against some 300 tracks.

Four groups of registers are fixed in the floorplan:

- the accept's landing registers and the timer copy beside them, in the east
  strip at the middle channel's east mouth, so that the accept queue and its
  decode are placed in the east strip with them (in the first layout they
  were placed in the west strip, and the queue spread across the channel);
- the core reset synchronizer, its test-mode bypass and the bridge's flag of
  a core in reset, in the west strip at the middle channel's west mouth. The
  flag is cleared by the raw rst_n within the 9 ns bound on asynchronous
  inputs, and from there the reset reaches the farthest register of either
  strip in about 3.7 mm of wire;
- the APB reset synchronizer and the bridge's control flops, in the east
  strip's southern rows beside the APB pins, since in scan shift the
  test-mode bypass passes presetn to them raw, within the same bound. The
  flag reaches them through the bridge's pclk synchronizer, on a path of a
  whole pclk period.
- the register file's response registers, in the east strip's southern
  rows beside the bridge that reads them. Their read stage stays by the
  counters in the west strip (see APB bridge and register file). Placed
  freely, half of the response registers stood in the west strip.

The core reset is given a tree of its own before the electrical repair: its
3,198 loads are grouped in 150 um bins, each under a buffer at the centre of
its loads, and those buffers in 700 um bins under a second level, which the
bypass drives. Repair had otherwise buffered the net as a chain that visited
its loads group after group, 12.8 mm long to the farthest register, and the
recovery checks failed by up to 5.9 ns.

Flow and sign-off extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed wires once with the kit's rules, takes each
via's resistance from the technology LEF, and times the slow corner with 12%
more capacitance and the fast corner with 12% less. The flow does the same
after detailed routing: the kit setup takes the LEF's via resistances (the
platform's RC script gives a tenth of them), and flow/lib/extract.tcl writes a
copy of the extraction for each corner with the same scale and reads each at
its corner. On the 100 worst setup and hold endpoints of each level at each
corner, the flow then reads at most 7 ps more slack than sign-off, and up to
0.285 ns less on setup at the slow corner of the top, where its extraction
gives small nets 0.2 to 0.4 fF more than sign-off's (run 32).

After detailed routing an ECO stage (flow/lib/eco.tcl, with each level's
settings in flow/LEVEL/eco.tcl) reads those copies, repairs setup and hold
where an endpoint misses its margin, repairs slew, capacitance and fanout
10% under the limits wherever a limit is broken on the extracted wires, and
routes the changed nets again. The electrical repair was added after a
repair buffer that drove 860 um of routed wire broke the 300 fF limit at
sign-off (run 43). The
top's ECO also repairs output hold against a minimum output delay of
-0.09 ns, which covers the common-path credit that the hand-off constraints
cannot give (integration notes, Constraints). The margins are 0.03 ns for setup and for hold: on the layouts of runs 50 and
52 the flow's optimism against sign-off is at most 0.007 ns on setup and
0.019 ns on hold (0.002 and 0.007 ns in run 32), and the rest covers the fill that finishing adds and the ECO's own nets, which it
times on estimates until the next extraction. Before, the top's ECO aimed at
1.0 ns of setup slack to cover a gap that the flow could not see.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 7ead0d9. Later RTL changes need a reason from a
report, a review or a failing test. One has followed: the register file's
read stage (commit 3d38500), for the worst setup path of run 31's sign-off
report (see APB bridge and register file). It adds 32 flops to the top and
leaves the outline as it was.
The outline below is fixed with it. It is derived, as above, from the
scan-inserted netlists of that RTL at 52% starting utilization (the
floorplan check counts 52.5% in the station and 53.4% in the top):

=============================== ==========================================
item                            size
=============================== ==========================================
top die                         2830.56 x 2177.28 um, 6,162,922 um2, 1.300:1
top core                        2820.96 x 2169.72 um (3.78 um north and
                                south, 4.8 um west and east)
partition (mcf_station) die     2561.28 x 525.42 um, four, R0, stacked
partition core                  2551.68 x 517.86 um
west strip                      116.64 um
east strip                      133.44 um
channels                        three plain channels of 22.68 um
partition halo in the strips    4.8 um
=============================== ==========================================

The station's setup holds this core width (5,316 sites), and the floorplan
prints the width that the synthesized area would give beside it. Until run
41 the width was derived at each build. A build on other cell views (run 42)
derived two sites less, off the outline of the freeze. On the layouts of run
44 the floorplan check counts 52.5% in the station and 53.8% in the top, the
top's figure with the read stage's 32 flops, and on the 0.1.4 cell views of
runs 50 and 52, 52.4% and 53.9%.

Power
-----

The 3% static drop per rail is shared: 1.5% inside a partition and 1.5% in the
top. A partition's grid has Metal1 rails, Metal5 straps across the SRAMs'
Metal4 supply pins (VDD!, VDDARRAY! and VSS!, with VDDARRAY! on VDD), and
vertical TopMetal1 straps that are its supply pins. The straps are 4 um wide
at a 50.4 um pitch, VDD and VSS alternating every 25.2 um, so that every
strip of 55.2 um or more holds a strap of each supply. Over each SRAM, Metal5
straps 4 um wide at a 40.32 um pitch cross its Metal4 pins. The top's
TopMetal1 straps keep the partitions' pitch and offset. Metal5 runs
horizontally, as the Metal1 rails do, so it cannot reach the rails in the
strips, and the top's Metal5 straps are the joints in the channels, one per
supply, that tie the partition straps together.
The chip's TopMetal2 straps feed the block from above. Partitions route
signals on Metal1 to Metal5 and the top on Metal1 to TopMetal1. TopMetal2
belongs to the chip.

Dynamic power
-------------

Release 1.1 draws 81.42 mW on the workload at sign-off, four stations at
17.11 mW and 13.00 mW of the top's own cells (runs 50 and 54). Registers
and their clock are more than half of it. In the station 1,143 registers
run on the free clock and take 5.29 mW, while the 3,436 registers behind
clock gates take 1.67 mW, and the 222 clock cells that toggle at the full
rate take 2.74 mW. Most of the free registers load a new value in a few of
the 20 cycles of a window (run 56, register groups).

Each register group below loads only when its enable is asserted, through
a ``clock_gate`` of its own with the test enable on scan_en, so that scan
shift clocks every flop. The enable is the condition under which release
1.1 loads a value that differs from the one held, or a wider one. There are
two kinds of group:

- A group that release 1.1 loads in a fixed cycle of the window, or that
  returns to zero in the cycle after a valid beat (the records, the replay
  word, the trigger word). Its enable is that cycle, or the beat and the
  cycle after it, so the register holds exactly the values of release 1.1
  in every cycle.
- A data register behind a valid bit (the hit list's write word and read
  address, the router's lanes, the totals' label and root stages). It loads
  only with its valid bit and holds its last value otherwise, where release
  1.1 loaded a word that nothing reads. Every reader takes such a register
  only together with the valid bit that enabled it, so the ports see the
  same values in every cycle.

=============================== ===== ============================================ ============ ===========
group                           flops enable                                       kind         release 1.1
=============================== ===== ============================================ ============ ===========
records rec_data                153   beat in slot 1 or 2, or rec_valid            zero after   0.680 mW
                                                                                   valid
hit list write_data, each lane  32    hit_valid                                    behind valid 0.226 mW
hit list read_address, each     10    re-read slot or replay issue                 behind valid 0.049 mW
lane
sweep res_* results             149   slot 19                                      fixed cycle  0.595 mW
sweep node_value, node_root     56    slot 18                                      fixed cycle  0.238 mW
sweep edge_label                28    slot 0                                       fixed cycle  0.120 mW
sweep slot state (taken,        176   slot 18, or a label step in slot 0 or with   fixed cycle, 0.522 mW
parent, rows, lo, hi, unstored,       a component in the pair                      behind valid
overflow)
sweep prev_label                28    label step with a dense cell in the pair's   zero after   0.122 mW
                                      second column, or prev_label not zero        valid
sweep map_valid, map_label      32    a dense cell in the pair, or map_valid not   zero after   0.141 mW
                                      zero                                         valid
totals label_stage, label_time  20    a re-read hit returns on either lane         behind valid 0.103 mW
totals root stage               42    label_hit or root_hit not zero               behind valid 0.207 mW
replay replay_data              32    dequeue, or replay_valid                     zero after   0.146 mW
                                                                                   valid
router lane_data, each lane     32    the lane's next valid bit                    behind valid 0.202 mW
combiner trig_word              64    word_due, or trig_valid                      zero after   0.291 mW
                                                                                   valid
=============================== ===== ============================================ ============ ===========

The last column is the group's power in release 1.1 (run 56, register
groups, a station's or the top's).

Holding is safe where release 1.1 loaded, for these reasons:

- The sweep's slot state changes in a label step only through a new
  component (need_a, need_b) or a merge (touch_a, touch_b). The pair links
  register first_touch and the bits of second_touch from the same rows as
  first_present and second_present, so a touch implies a present
  component. Without one, taken, overflow, parent, rows, lo, hi and
  unstored keep their values in every label step except slot 0, where taken
  and overflow are cleared.
- prev_label, map_valid and map_label load zero from a pair without a dense
  cell. map_label is not zero only where its map_valid bit is set.
- rec_data is zero in every cycle but the one after a beat, and rec_valid
  marks exactly that cycle. replay_data and trig_word follow the same rule
  with replay_valid and trig_valid.
- The hit list's macro writes only with write_enable, which is registered
  from hit_valid at the same edge as write_data, and reads only with
  read_enable, registered at the same edge as read_address.
- The totals take label_stage and label_time only with label_hit, and the
  root stage's times only with root_hit. The stations take lane_data only
  with lane_valid.

Registers that capture a port stay on the free clock: the station's input
registers (in_data and the rest), the top's input registers (u_input) and
the replay buffers' landing registers. Port budgets count from the mean
clock arrival, and on release 1.1 the station's worst hold slack at the
fast corner is 0.074 ns at in_data, so a gated branch whose arrival moves
against the free tree could break hold there. Registers that launch a port
(rec_data, replay_data, trig_word, lane_data) are gated, and the flat clock
report and the port timing at both corners are the test of that. The hit
list's read_data stays free too, since the wrapper's ports are fixed by its
own testbench and a gate there needs a test enable. The frame counters,
window numbers, valid bits and other control registers change in most
cycles or are a few flops each.

The SRAM ports keep their enables. Port A is enabled exactly for a stored
valid hit, and port B for a re-read slot (a stored hit of the window being
re-read) or a replay issue (run 56, SRAM ports). The re-read of a window in
which the sweep found no cluster is not needed (24% of the windows of the
workload), since no cell of that window's label map is valid. Port B could
stay disabled in those slots while the slots stay reserved for the re-read,
so that replay is served in the same cycles. It is not done in this release.

The stations' clock pins are driven by a trunk of their own, matched wire
and equal sg13g2_buf_16 drivers from the clk_core root buffer (Clock
distribution, run 61), so that the gated and free branches inside each
station see the same pin arrival at all four. The top's hold repair pads
only the endpoints under its margin, on estimates from the extraction rules
from the tree stage on (run 60): the top keeps 293 hold cells at 0.101 mW,
where release 1.1 had 1,529 at 0.414 mW.

Technology setup
----------------

The IHP technology setup is generated at build time from the installed kit
(ihp-sg13g2 under the PDK root) by flow/kit/make_kit.tcl. The kit gives the
technology LEF, the cell LEF, GDS and CDL netlist, the cell Liberty views at
the three corners (revision 0.1.4), the SRAM's LEF and Liberty views, the
layer map for the GDS, and in its flow set-up the track grid, the list of
cells that placement must not use and the resistance and capacitance of
Metal1 to Metal5 for OpenROAD's estimates. The SRAM has no view at
fast_1p32V_m40C, so its fast_1p32V_m55C view stands in at the fast corner.

Sign-off reads the same cell views. Both configurations name the kit's
technology and cell LEF, cell GDS and netlist under ``[platform]``, and the
kit's cell Liberty of each corner in a second ``[[corner]]`` entry. Up to
run 46 the setup and sign-off read the flow platform's copies (revision
0.1.3), whose Liberty has other timing tables and whose technology LEF has
TopMetal1 at another pitch and the TopVia1 rule under another name.

The kit gives no wire estimate for signal and clock nets and no global route
reserve, so those come from the flow platform.

The only change of the kit that we make is the removal of TopMetal2 from
block routing. The setup adds flow settings that the kit does not hold:

====================== ============================== ================================
item                   kit                            setup
====================== ============================== ================================
TopMetal2              tracks at a 4.0 um pitch       no tracks, in no routing range
routing range          none given                     Metal2 to Metal5 in the station,
                                                      Metal2 to TopMetal1 in the top
dont-use list          sg13g2_lgcp_1, sg13g2_sighold, the same, and sg13g2_sdf*,
                       sg13g2_slgcp_1,                sg13g2_dlygate*, sg13g2_IOPad*,
                       sg13g2_sdfbbp_1,               sg13g2_Filler*, bondpad*
                       sg13g2_dfrbp_2
estimate RC per layer  Metal1 to Metal5 in its flow   the same
                       set-up
estimate RC per wire   none given                     the platform's values
via resistance per cut the technology LEF: 20 ohm     the same (the platform's RC
                       Via1 to Via4, 4.0 ohm TopVia1, script gives a tenth of it)
                       2.2 ohm TopVia2
global route reserve   none given                     0.3 on Metal2 to Metal5
====================== ============================== ================================

- Signal routing starts on Metal2 in both levels, because Metal1 carries the
  cell pins and rails. The partitions end on Metal5 and the top on
  TopMetal1, as requirement 6 states.
- Scan flops are swapped in after the floorplan and delay cells are left to
  hold repair, so synthesis may not use them. Pad, filler and bond pad cells
  are not core logic. sg13g2_slgcp_1 stays in the list, since synthesis keeps
  the clock gates that the RTL instantiates.
- The reserve of 0.3 holds for the timing estimates that read the setup's
  routing file. Global routing then sets its own reserve per layer for each
  level.
- The kit's grid has 0.48 um in x and 0.42 um in y on Metal1 to Metal5, and
  2.28 um at an offset of 1.64 um on TopMetal1. The 0.42 um pitch divides
  both the 3.78 um rows and the 548.10 um pitch at which the four partitions
  stack, so every Metal3 pin of every partition stands on a track of the
  top. Runs up to run 41 took the platform's track script, which differs on
  every layer (Metal1, Metal3 and Metal5 at 0.48 um in y, for example), and
  replaced its Metal1 to Metal5 grid by the kit's pitches, keeping its
  TopMetal1 offset of 1.46 um.

The estimate's via values change the parasitics of synthesis, placement, the
clock tree and global routing, and also the flow's extraction after detailed
routing, which reads the via values besides the kit's extraction rules. The
runs up to run 31 used the platform's via values.

``make check-kit`` compares the generated setup with the kit item by item
(scripts/check_kit.py): the cell and SRAM views, the track grid of every
layer, the routing ranges, the dont-use list, the layer estimates and the
via values against the kit, the wire estimates and reserve against the
platform, and the views that both sign-off configurations name against the
setup's. It fails on any difference that the table and the paragraph above
do not list. It runs first on copies of the setup that drop TopMetal1, that
take the platform's own track script, and that read the platform's 0.1.3
cell views, each of which must fail.
