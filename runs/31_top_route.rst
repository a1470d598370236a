31: top floorplan for routing, reset tree, ECO and the top's sign-off
=====================================================================

Run 30 left the top unrouted: global routing overflowed in the west strip,
where every hit bit ran the length of the strip. This run found the causes
by measurement, changed the floorplan and the flow, took the top to GDS and
ran its whole sign-off.

Diagnosis
---------

Counting the nets that cross horizontal cuts of the placed west strip gave
up to 497 at mid-height, against about 300 vertical tracks in its 71.52 um.
Of the nets across one cut, 114 ran from pin buffers to input registers that
the placer had spread along the strip, and 305 between unnamed router and
repair cells. The router picks each lane bit from the same bit of all eight
streams, but the pins were placed one stream after another, so each lane bit
needed wires from eight places 40 um apart.

Trials
------

Each trial ran from the floorplan to global routing (about two minutes) on a
copy of the flow. "Short" counts gcell edges with more wires than free
tracks; the route stops on any.

============================================ ========== ======================= ==========
trial                                        placed WNS global route overflow   result
============================================ ========== ======================= ==========
fence around the router at mid-height,       -1.100     31,723 tracks           stopped
west strip 116.64 um, density 0.85
same, hit pins bit by bit                    -3.036     not run (peak cut 440)
same, reset synchronizer in the fence        -2.433     68,585 tracks           stopped
no fence, pins bit by bit, west 55.68 um     +0.700     9,650 tracks, 3,409     stopped
                                                        short
no fence, pins bit by bit, west 116.64 um    +1.013     1,916 tracks, 1 short   stopped
same, Metal2 and Metal3 reserves 0.15        +1.013     670 tracks, 2 short     stopped
same, west 124.32 um                         +2.255     1,358 tracks, 27 short  stopped
same as 0.15 reserves, pin pitch 4 tracks    +1.331     8,043 tracks            stopped
same as 0.15 reserves, density 0.75          +1.789     4,695 tracks            stopped
0.15 reserves, accept's landing registers    +1.600     977 tracks, 0 short     routed
fixed in the east strip
============================================ ========== ======================= ==========

The fence kept every router cell within 690 um of mid-height, which only
moved the crowding into the fence; without it the bit-by-bit pin order alone
cut the overflow by two thirds even in a narrower strip. The last trial
routed with no router violation and no antenna fault, +1.209 ns setup and
+0.024 ns hold at the fast corner.

In the first trial placements the accept's landing registers, the east
timer copy and the accept queue had been placed in the west strip, and the
queue's entries spread through the middle channel, whose west mouth was the
tightest place of the die. Fixing the landing registers at the channel's
east mouth put the queue in the east strip.

Reset distribution
------------------

Every trial's worst placed path was a recovery check from the core reset
synchronizer. Setup repair had buffered the reset as a chain: on one
placement the path to its worst register ran 12.8 mm through 78 buffers of
about 0.1 ns each, out along the middle channel, down the east strip and
back west along the bottom channel, and missed by 5.9 ns. The flow now takes
the buffers off the net after placement and builds a tree of its own: 75
leaf buffers over 150 um bins of the 3,198 loads and 12 trunk buffers over
700 um bins. Placed setup went from -5.870 ns to +1.064 ns, and no reset
path was among the worst.

Fixing the APB bridge's control flops beside its pins pulled much of the
east strip's logic into the channels, where repair and legalization put it
(202 logic cells in channels, -2.226 ns). With the accept's landing
registers and the timer copy as the only fixed group in the east strip,
12 logic cells stood in channels and placed setup was +2.653 ns:

========================================== ========== ================
fixed in the east strip                    placed WNS logic in channels
========================================== ========== ================
accept, timer copy                         +2.653     12
accept, timer copy, all crossing landings  -2.226     202
accept, timer copy; density 0.75           +2.128     88
all crossing landings; density 0.75        -0.687     251
========================================== ========== ================

ECO and sign-off's extraction
-----------------------------

The first route of this floorplan ended at -0.368 ns setup and -0.037 ns
hold at the slow corner. An ECO stage on the routed database (repair in
rounds on the extraction, then routing of the touched nets) brought it to
+0.117 ns and +0.043 ns with a 0.05 ns margin, but sign-off read -0.348 ns
on the same path, from the register file's request address to its read
data: its extraction gave the path's long nets about 9% more load. With the
margin at 0.6 ns the ECO reached +0.646 ns in the flow and sign-off read
+0.040 ns; with 1.0 ns it reached +1.068 ns and sign-off +0.573 ns, which
the flow now aims at.

A first look at sign-off on an earlier layout of this run had failed
structure (the lockup latches and the byte-lane address bits were not
listed), crossings (none listed), equiv and rtl (the stations' scan inputs;
the combiner's re-encoded registers), slack (presetn into the bridge in scan
shift, -4.67 ns, as the bridge was spread over the west strip and a channel)
and lvs (the station's GDS was newer than its own sign-off run). The
settings now list the latches, the two address bits, five crossings, the
stations' scan inputs held at 0 with scan_en and the combiner's registers.
The synthesized top is proved equal to its RTL by the equivalence checker
with the stations as black boxes (make eq-top, exit 0).

Result
------

The top was built from synthesis with the flow of this run and signed off
in full with ``--record`` (about 15 minutes with 8 jobs, DRC about 830 s),
first with the ECO margin at 0.6 ns and then, after the change above, at
1.0 ns. Both runs ended in SIGNOFF PASS with 30 checks passed. The figures
below are those of the second; its verdict lines are in
runs/excerpts/31_top_signoff.txt.

=============================== ================ ================
figure                          flow             sign-off
=============================== ================ ================
setup, func, slow               +1.068 ns (ECO)  +0.573 ns
setup, func, typical            +3.093 ns        +3.033 ns
setup, func, fast               +3.697 ns        +3.672 ns
hold, func, slow                +0.060 ns        +0.130 ns
hold, func, fast                +0.042 ns        +0.065 ns
setup, shift, slow              n/a              +1.877 ns
clock skew (top's registers)    n/a              0.269 ns
port skew                       n/a              0.096 ns
static IR drop                  n/a              0.06% (0.76 mV)
power on the workload           n/a              81.2 mW
cells placed (top's own)        n/a              19,201
cells, all levels               n/a              79,809
router violations, DRC markers  0                0, 0
lines, branches covered         n/a              99.7%, 97.8%
mutants caught                  n/a              86.7%, control 100%
=============================== ================ ================

The top is timed by the stations' Liberty views. The project's flat timing
of the top and the four routed stations on sign-off's parasitics passes at
both corners in both modes (see the project checks in the README).

Sign-off's worst setup path is the same as in the ECO's first try, the
register file's read from request_address to read_data. Sign-off reads
0.5 ns less slack on it than the flow. Two things make it long: the read
multiplexer spans counters that the placer put in the west strip, and three
hold delay cells (about 0.65 ns each at the slow corner) sit on each
read_data input, where the counters' short paths meet the read_data flops'
gated clock. It is the weakest point of the top's timing.

Antennas across the partition edges
-----------------------------------

Sign-off's antenna check does not see a partition's gates from the top, so
the top's GDS is also judged by a stricter copy of the kit's antenna deck, in
which no diode excuses a net that reaches it only on a higher layer, as the
machine's notes describe. ``make antenna-strict`` writes the copy at build
time from the kit's deck (it is not in the repository), runs it first on a
bad case, an inverter whose input hangs on 600 um of Metal2 with no diode
(12 markers, Ant.b on Metal2 and above), and then on the top's GDS (no
marker, about 12 minutes on one core).

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone of commit fd84d67, with an
empty build folder: it rebuilt both levels from the RTL to GDS, ran both
whole sign-off runs and the project's checks in 30 minutes. Both levels
ended in SIGNOFF PASS, now with the record check comparing their figures to
runs/signoff.csv (station 29 checks, top 31). The project's checks passed
but for the clock report's own skew bound, so the make target ended with an
error, as it should while that row stands in signoff/pending.

A trial with the station's tree bound at 0.10 ns in place of 0.15 ns left its
registers 0.156 ns apart on the flow's extraction (0.143 ns at 0.15 ns), so
the bound does not steer that skew, and the setting was not changed.
