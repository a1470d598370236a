Rhodizite-MCF interface
=======================

Rhodizite-MCF takes eight 32-bit hit streams from the chamber link receivers,
finds clusters of hits in four stations and sends one 64-bit trigger word for
every window of eight bunch crossings. On a level-1 accept it replays the
stored hits of the accepted crossing on the readout stream. Configuration and
counters are reached over APB3 on their own clock.

This note gives what is seen at the ports and in the registers. The
specification in the design plan gives the processing behind it. Times are in
cycles of clk_core unless a clock is named.

Ports
-----

Pins are listed in their order along each edge: west and east from north to
south, south from west to east, bits of a bus in rising index. The sky130
part and the IHP part share this order. The bits of hit_data are the one
exception: they are ordered bit by bit across the streams, hit_data[0],
hit_data[32], ..., hit_data[224], then hit_data[1], hit_data[33], and so on
to hit_data[255], so that bit b of all eight streams lies together.

West edge
~~~~~~~~~

================ ===== === ===================================================
port             width dir meaning
================ ===== === ===================================================
clk_core         1     in  core clock, 100.20 MHz
rst_n            1     in  core reset, active low, timed release (see Reset)
hit_valid        8     in  hit_valid[k] qualifies stream k
hit_data         256   in  stream k is hit_data[32k+31:32k]
l1a_valid        1     in  level-1 accept
l1a_bx           12    in  bunch number of the accepted crossing, 0 to 3563
================ ===== === ===================================================

East edge
~~~~~~~~~

================ ===== === ===================================================
port             width dir meaning
================ ===== === ===================================================
trig_valid       1     out high for one cycle per window
trig_word        64    out trigger word, valid with trig_valid, else 0
ro_valid         1     out readout word valid
ro_last          1     out high with ro_valid on an event's trailer, else 0
ro_data          32    out readout word, valid with ro_valid, else 0
================ ===== === ===================================================

South edge
~~~~~~~~~~

================ ===== === ===================================================
port             width dir meaning
================ ===== === ===================================================
scan_en          1     in  scan shift enable, 0 in functional mode
test_mode        1     in  1 in scan test, bypasses the reset synchronizers
scan_in          9     in  scan chain inputs
scan_out         9     out scan chain outputs
pclk             1     in  APB clock, 25 MHz, asynchronous to clk_core
presetn          1     in  APB reset, active low
apb_psel         1     in  APB3
apb_penable      1     in  APB3
apb_pwrite       1     in  APB3
apb_paddr        12    in  byte address, bits 1 and 0 ignored
apb_pwdata       32    in  APB3
apb_prdata       32    out APB3, 0 unless a read ends without apb_pslverr
apb_pready       1     out APB3
apb_pslverr      1     out APB3
================ ===== === ===================================================

Port timing
~~~~~~~~~~~

Inputs on the west edge, rst_n included, are sampled at the rising edge of
clk_core with 4.0 ns of input delay. The trigger word leaves with 4.5 ns and
the readout stream with 5.0 ns of output delay. APB inputs and outputs have
18 ns of the 40 ns pclk period. scan_in and scan_out have 16 ns of 40 in shift
mode. scan_en and test_mode are static in functional mode.

Frame and crossings
-------------------

A window is 20 cycles and holds 8 bunch crossings of 2.5 cycles each. Every
sampled cycle has a slot s (0 to 19) in window w. Crossing x of the window is
floor(2s / 5):

======== = = = = = = = = = = == == == == == == == == == ==
slot     0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19
crossing 0 0 0 1 1 2 2 2 3 3 4  4  4  5  5  6  6  6  7  7
======== = = = = = = = = = = == == == == == == == == == ==

The frame is set by the release of rst_n. Let edge R be the first rising edge
of clk_core at which rst_n is sampled high. The inputs sampled at edge R + 2
are slot 0 of window 0, and the inputs sampled at edge R + 2 + 20w + s are
slot s of window w. Inputs sampled at edge R + 1 or earlier are ignored.

The bunch number of crossing x of window w is (8w + x) mod 3564, so bunch 0 is
crossing 0 of window 0 after the release. An orbit of 3564 crossings is not a
whole number of windows, so the bunch number of a window's first crossing
moves by 4 from one orbit to the next.

Hit word
--------

===== ======= ========================================================
bits  field   meaning
===== ======= ========================================================
31:30 station station 0 to 3
29:28 eta     eta row 0 to 3
27:22 phi     phi column 0 to 35; 36 to 63 is illegal and dropped
21:19 bx      crossing within the window, 0 to 7
18:15 time    fine time
14:0  payload carried to the readout unchanged
===== ======= ========================================================

A hit's time is {bx, time}, 7 bits. The block takes the bx field as given and
does not compare it with the slot in which the hit arrived.

Trigger word
------------

trig_valid is high for window w in exactly one cycle. If slot 19 of window w
is sampled at edge n, trig_valid is sampled high at edge n + 56, so the
trigger latency is 56 cycles. trig_valid is high every 20 cycles from window 0
on, whether or not a cluster was found.

===== ============ ==========================================================
bits  field        meaning
===== ============ ==========================================================
63:58 window       window number mod 64
57:55 class        see below
54:52 multiplicity stations in the chosen group, 0 to 4
51:48 stations     bit k set when station k is in the group
47:42 phi_lo       first phi column of the seed cluster
41:36 phi_hi       last phi column of the seed cluster (below phi_lo: wraps)
35:34 eta_lo       lowest eta row of the group
33:32 eta_hi       highest eta row of the group
31:24 size         stored hits of the group, sum of its clusters' sizes
23:17 tmin         earliest hit time of the group
16:10 tmax         latest hit time of the group
9:6   clusters     valid cluster records in all stations, saturating at 15
5:2   overflow     bit k: station k ran out of cluster slots in this window,
                   or one of its clusters holds a hit that was not stored
1     excess       the router dropped a hit of this window (over two a cycle)
0     illegal      the router dropped a hit of this window for phi above 35
===== ============ ==========================================================

The group is formed from one candidate cluster per station, as the
specification states under Combiner. Without a group, the fields from class to
tmax are 0. tmin and tmax come from the group's clusters of size 1 or more;
when all have size 0 they are 0.

===== ========================================================
class meaning
===== ========================================================
0     no cluster in any station
1     one station, narrow
2     one station, wide
3     two stations, narrow
4     two stations, wide
5     three or four stations, narrow
6     three or four stations, wide
7     a group without a stored hit, so without a time
===== ========================================================

A group is narrow when tmax - tmin is at most SPREAD (register 0x00C).

Readout stream
--------------

Each accept that enters the accept queue gives one event, and events leave in
the order of their accepts. An event is a header, the hit words of the
accepted crossing, and a trailer with ro_last high. ro_valid may be low
between the words of an event. At most one word leaves per cycle.

Header:

===== ============ ======================================================
bits  field        meaning
===== ============ ======================================================
31:20 bx           l1a_bx of the accept
19:9  event        accepts received since the reset, mod 2048, from 0
8:3   window       accepted window mod 64
2:0   crossing     accepted crossing within the window
===== ============ ======================================================

Hit words are the stored 32-bit hit words whose bx field equals the accepted
crossing, from both lanes of all four stations. The order of one station's
words and the exact interleaving of stations are not specified, but the merge
is fair, as the next paragraphs state.

Trailer:

===== ============ ======================================================
bits  field        meaning
===== ============ ======================================================
31    out_of_range the accept was not served, the event has no hit word
30    truncated    the replay was stopped by the age guard
29    dropped      an accept was dropped for a full queue since the last
                   accept that entered the queue
28:25 overflow     bit k: a lane of station k held more than 16 hits of the
                   accepted window, so hits are missing
24:22 crossing     as in the header
21:11 event        as in the header
10:8  zero
7:0   count        hit words in the event
===== ============ ======================================================

An out-of-range event has the header and the trailer only, with
out_of_range set, truncated, overflow and count 0, and the window and
crossing fields as computed. Its trailer follows its header in the next
cycle.

The header of an event leaves at the earliest 5 cycles after its accept is
sampled, once the event before it has sent its trailer. The merge then takes
one word a cycle from the stations that have words, in turn, starting after
the station served last. A station with words waiting in the merge is
therefore served within four words, and no station waits for another to send
all of its words. The trailer leaves in the first cycle in which all four
stations have ended their replay and no word of the event is left.

When a second event is queued and in range, each station is asked for it as
soon as that station has ended its replay of the event being sent, so the
station's reads overlap the end of that event. Its words wait in the merge
until the header of their event. With four full events queued at full
occupancy, each header follows the trailer before it in the next cycle, and
each event after the first takes 130 to 140 cycles from its header to its
trailer, 130 being one word a cycle.

Release 1.3, release 1.2 and the production sky130 part ask the stations for
an event only at its header. Where events queue, this part sends each event
after the first sooner than they do, and may take an event's words from the
stations in another order. The events, their headers, their trailers and
their hit words are the same, except where those parts cut the last of a
full queue of full events at the age guard (see Hit lists and replay). A
single event, or events that do not queue, leave in the same cycles on
every part.

Accepts
-------

An accept sampled in slot s of window w, with crossing x = floor(2s / 5) and
current bunch number B = (8w + x) mod 3564, has the age a = (B - l1a_bx) mod
3564 crossings. The accepted crossing is crossing (x - a) mod 8 of window
w - ceil((a - x) / 8), whose age is ceil((a - x) / 8) windows.

- The accept is served when its age is from 2 to LATENCY + 4 windows, the
  window lies after the reset, and l1a_bx is below 3564. Otherwise it gives an
  out-of-range event. The check uses the LATENCY held when the accept is
  sampled, so a later write does not change an accept already queued. For an
  l1a_bx of 3564 or more the age is still taken mod 3564 for the header.
- The queue holds 4 accepts, the one being served included, and the served
  entry leaves with its trailer. An accept sampled at edge n enters the queue
  when fewer than 4 events are open after the trailers sampled up to edge
  n + 3. A trailer sampled at edge n + 4 leaves in the cycle in which the
  queue is checked and makes no room. An accept that finds 4 entries is
  dropped and counted in L1ADROP, and the next accept to enter the queue
  carries the dropped flag. L1AOOR counts the out-of-range accepts that
  enter the queue, and TRUNCATED counts truncated events as their trailers
  leave.
- Two accepts for one crossing give two events with the same hit words.
- A replay that is still reading when its window is 63 windows old stops, and
  its event carries the truncated flag with the hits read so far.

APB
---

The bridge runs on pclk and passes each transfer to the register file on
clk_core through a request and acknowledge handshake, so every transfer has
wait states. A transfer's access phase normally lasts 8 pclk cycles (7 wait
states), or 9 when its setup phase is in the first pclk cycle after presetn
rises, and one ended by the core-in-reset flag lasts 2. apb_pready is high
for exactly one pclk cycle at the end of each transfer. A transfer may also
start with its access phase in the first cycle after presetn rises, and that
access phase lasts 10 pclk cycles, since the bridge leaves reset two pclk
edges after presetn. A transfer to an address outside the map, a write to a read-only
register and a write of an out-of-range value end with apb_pslverr and change
nothing. A transfer that ends with apb_pslverr returns 0, and apb_prdata is
0 for writes.
The range of a written value is checked on all 32 bits, so a THRESHOLD write
of 0x101 is out of range.

Register map
~~~~~~~~~~~~

====== ============ ==== ======== =============================================
offset name         bits reset    meaning
====== ============ ==== ======== =============================================
0x000  ID           32   4D434631 read only
0x004  THRESHOLD    3    2        dense threshold, hits in a cell, 1 to 7
0x008  LATENCY      6    20       level-1 latency in windows, 8 to 32
0x00C  SPREAD       7    8        widest time spread of a narrow group
0x010  WINDOW       16   0        window of the latest sampled inputs, wraps
0x014  STATION_MASK 4    0        bit k takes station k out of the match, 0 to 15
0x020  EXCESS0      16   0        hits dropped by the router, station 0
0x024  EXCESS1      16   0        station 1
0x028  EXCESS2      16   0        station 2
0x02C  EXCESS3      16   0        station 3
0x030  ILLEGAL      16   0        hits dropped for phi above 35
0x040  SLOTOVF0     16   0        components that found no free slot, station 0
0x044  SLOTOVF1     16   0        station 1
0x048  SLOTOVF2     16   0        station 2
0x04C  SLOTOVF3     16   0        station 3
0x050  LISTOVF0     16   0        hits binned but not stored, station 0
0x054  LISTOVF1     16   0        station 1
0x058  LISTOVF2     16   0        station 2
0x05C  LISTOVF3     16   0        station 3
0x060  L1ADROP      16   0        accepts dropped for a full queue
0x064  L1AOOR       16   0        accepts answered out of range
0x068  TRUNCATED    16   0        events stopped by the age guard
====== ============ ==== ======== =============================================

Unused bits read 0. The counters at 0x020 to 0x068 saturate at 65535, and a
write of any value clears one. WINDOW is read only.

Station mask
~~~~~~~~~~~~

STATION_MASK (0x014) takes stations whose
chambers are off out of the cluster match. Its bit k set masks station k.
The trigger word of a window is then the word that the block gives when the
masked stations found no cluster in that window: they take no part in the
group, the multiplicity, the stations field, the clusters count (bits 9:6)
and the overflow field (bits 5:2, so a masked station's bit is 0 even when it
ran out of slots). The window, excess and illegal fields, the hit lists, the
replay, the readout stream and every counter are unchanged by the mask, so
SLOTOVF and LISTOVF still count a masked station.

The combiner takes the mask once a window. Let n be the edge at which slot
19 of window w is sampled. The trigger word of window w uses the value that
STATION_MASK holds before edge n + 46, 10 edges before the word's trig_valid
is sampled. A write that lands at edge n + 45 or earlier applies from window
w on, and one that lands at n + 46 or later from window w + 1. A window whose
edge n + 46 has passed keeps the mask that it took, whatever is written
after. Like every configuration write, a STATION_MASK write lands at one edge
inside its transfer, which edge is not specified, but it lands at least 4
pclk cycles before the cycle in which apb_pready is high, since the
acknowledge of the landing passes two pclk flops and the bridge waits three
more edges before it raises apb_pready.

A read of STATION_MASK returns the value last written, not the copy that the
combiner took. Values of 16 or more are out of range, so a write of 0x10 ends
with apb_pslverr and changes nothing. rst_n clears STATION_MASK and the
combiner's copy, so the first windows after a core reset are unmasked until a
write lands. presetn alone leaves both as they are.

Release 1.2 and the production sky130 part have no register at 0x014. There
a read ends with apb_pslverr and returns 0, and a write ends with
apb_pslverr and changes nothing. A read of 0x014 tells the parts apart: it
ends without apb_pslverr only on a part with the station mask. With
STATION_MASK at 0 the parts give the same trigger words and readout, cycle
for cycle.

Reset
-----

rst_n alone
~~~~~~~~~~~

rst_n is asserted asynchronously and released on a timed edge, as given under
Frame and crossings. While it is low, hits and accepts are ignored, trig_valid
and ro_valid are low, and the data path, queues, configuration and counters
return to their reset values. An event in progress is cut off without its
trailer. After the release, window 0 starts as stated and the event number
starts again at 0.

Any APB transfer that is outstanding when rst_n falls, or that starts while
the core is in reset or within 6 pclk cycles after rst_n rises, may end with
apb_pslverr. A transfer that ends with apb_pslverr leaves its register at its
reset value or as it was. A transfer that ends without it took effect, and
when rst_n fell during it, it took effect before the fall, so the register
holds its reset value after the release. A transfer that starts 6 or more
pclk cycles after rst_n rises ends normally. No transfer hangs.

presetn alone
~~~~~~~~~~~~~

presetn resets only the bridge. The configuration and counters in the core
are kept. While presetn is low apb_pready, apb_pslverr and apb_prdata are 0.
A transfer cut off by presetn may or may not have taken effect in the core.
If it takes effect, it lands within 3 cycles of clk_core after presetn falls.
pclk may stop while presetn is low, and the core runs on with the
configuration that it holds. A transfer that starts in the first pclk cycle
after presetn rises completes normally.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one
register, counter, queue, memory port or handshake, or says that their order
is free. Edges are counted as under Frame and crossings. An input is
sampled at the edge that loads it, and an output at the edge after the one
that drives it. The last column names the bench run (``+test=NAME``) that shows
the outcome. Every run also checks the trigger words, the readout events and,
at its end, every register against the reference model.

Register file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - meeting
     - outcome
     - bench run
   * - APB write (clear) of a counter and a hardware increment in the same
       cycle
     - The counter restarts from that cycle's increment, so no event is lost
       and none is counted twice. The clear lands at one edge inside the
       transfer, which edge is not specified.
     - ``registers`` (clears of ILLEGAL and EXCESS1 while both rise every
       cycle)
   * - APB write of a counter that is saturated at 65535 and still rising
     - The same. The counter restarts from that cycle's increment.
     - none (``orbit`` saturates ILLEGAL but does not clear it)
   * - APB write of WINDOW, which the core advances
     - Refused with apb_pslverr, and WINDOW keeps counting.
     - ``registers``
   * - APB read of a counter or of WINDOW while the core updates it
     - The value of one edge inside the transfer. The order is free.
     - ``workload``, ``random`` (WINDOW in traffic); counters are checked
       only while no count moves (``registers``)
   * - THRESHOLD write and a window's sweep
     - A window uses the value held when its sweep starts, so a write that
       lands mid-sweep takes effect from the next window.
     - ``registers``
   * - SPREAD write and the classification of a window
     - A window uses the value held when its word is classified.
     - ``registers``
   * - STATION_MASK write and a window's trigger word
     - A window uses the value held before the edge 10 cycles ahead of its
       trig_valid, so a write that lands later takes effect from the next
       window. Both record beats of a window see the same mask.
     - ``mask_change`` (writes moved one cycle at a time over the mask
       point, and writes in the middle of a window)
   * - STATION_MASK with one, three or four stations masked
     - The trigger word is the word of the same window without the masked
       stations' clusters.
     - ``mask_each``, ``mask_many``
   * - LATENCY write while accepts are queued
     - An accept keeps the check made with the LATENCY held when it was
       sampled.
     - ``accepts``
   * - A transfer whose setup phase follows the previous access phase at
       once
     - Served like any other, with the same access phase of 8 pclk cycles.
     - ``registers`` (back-to-back writes and reads)

Accepts and readout
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - meeting
     - outcome
     - bench run
   * - Two accepts of one crossing
     - Two events with the same hit words, in the order of the accepts.
     - ``accepts``
   * - Two accepts of one window for different crossings
     - Two events, each with the words of its own crossing.
     - ``lone_hits``, ``router``
   * - Accepts in consecutive cycles
     - Each is decoded on its own, and events leave in the order of the
       accepts.
     - ``accepts``
   * - Accept while the queue holds 4 events
     - Dropped, counted in L1ADROP, and the next accept that enters carries
       the dropped flag. The event number still counts it.
     - ``accepts`` (a fifth accept)
   * - Accept beside a trailer while the queue is full
     - As under Accepts. A trailer that leaves in the cycle of the queue
       check makes no room, so that accept is dropped.
     - ``accepts`` (an accept in every cycle for 40 cycles, served and out of
       range mixed)
   * - Accept of the crossing now being sampled, or of the window before
     - Out of range, so the event is a header and a trailer in consecutive
       cycles.
     - ``accepts``
   * - Words of several stations ready in one cycle
     - One word a cycle, the stations in turn, as under Readout stream.
     - every run with events (the bench fails a lead of over 20 words
       between two stations that both have words to come)
   * - The last word of an event and its trailer
     - The trailer follows every word of the event, once all four stations
       have ended their replay.
     - every run with events

Hit lists and replay
~~~~~~~~~~~~~~~~~~~~

Each lane's SRAM has one write port and one read port. The write port takes
the hits of the current window, and the read port is shared by the re-read of
the last window and the replay.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - meeting
     - outcome
     - bench run
   * - Replay and re-read on one read port
     - The re-read takes the first slots of each 20-cycle frame, one for
       each hit that the lane stored in the last window, and the replay
       takes the rest.
       The order is fixed, and the replay gets at least 4 slots a frame.
     - ``workload``, ``random``, ``accepts``
   * - Replay reading near the region being written
     - The read port never reads the region of the window being written,
       because a served window is at least 2 windows old and the age guard
       (see Accepts) stops a replay first. At the oldest served age, with a
       full queue of full events and every lane full in every window, the
       reads end in the window before the guard, and the last trailer leaves
       64 windows after its window without the truncated flag.
     - ``accepts`` (every region replayed, and four events of 128 words at
       age 36 taken in the last slots of a window, with every lane full
       until their trailers have left); the simulator also asserts the
       region rule inside the hit list
   * - Replay request while a station's replay is running
     - Cannot occur at the ports, because the merge asks a station for the
       next event only after that station has ended its replay of the event
       being sent. A station ignores it.
     - none at the ports
   * - Write of a region and the fill count that a replay takes
     - The replay takes the counts when its request arrives. A served
       window is complete by then, so the order is fixed.
     - ``accepts``, ``router`` (a lane over 16 hits)

Hits
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - meeting
     - outcome
     - bench run
   * - More than two hits of one station in a cycle
     - The first two in stream order are kept, and the rest are counted in
       EXCESS. An illegal hit takes no place.
     - ``router``
   * - Two kept hits in one cell in one cycle
     - The cell's count grows by two.
     - ``router``
   * - A 17th hit of a lane in a window
     - The hit is binned but not stored. LISTOVF grows, the cell is marked
       unstored, and the trailer of an event of that window carries the
       overflow bit.
     - ``router``, ``clusters``
   * - Hits in slot 19 of a window and slot 0 of the next
     - Each belongs to its own window.
     - ``frame``

Resets
~~~~~~

Each reset is tested alone, in mid-traffic, and with an access in the first
cycle after it ends. The two resets together are not tested.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - meeting
     - outcome
     - bench run
   * - rst_n during hits, accepts and an event on the readout stream
     - As under Reset. The event is cut off without its trailer, and the
       queue, counters and configuration return to their reset values.
     - ``core_reset``
   * - rst_n falling before the core served an APB transfer
     - The transfer ends with apb_pslverr, and the register holds its reset
       value.
     - ``reset_apb`` (falls up to 2 pclk edges into the access phase)
   * - rst_n falling in the last pclk cycles of a transfer, after the core
       served it
     - The transfer may end without apb_pslverr. A write then took effect
       before the fall, so the register holds its reset value. A read
       returns the value before the fall.
     - ``reset_apb`` (falls 4 to 7 pclk edges into the access phase)
   * - APB transfer that starts while the core is in reset
     - Ends with apb_pslverr, with the short access phase stated under APB.
     - ``reset_apb``
   * - First hits and accepts after rst_n rises
     - Inputs sampled at edge R + 1 are ignored, and those at R + 2 are slot
       0 of window 0. An accept there is out of range and is event 0.
     - ``core_reset``, ``frame``
   * - First APB transfer after rst_n rises
     - As under Reset.
     - ``reset_apb``, ``core_reset`` (a read in the first pclk cycle, in
       traffic)
   * - rst_n in traffic with STATION_MASK set
     - STATION_MASK and the combiner's copy return to 0, so the words after
       the release are unmasked. A read or a write of STATION_MASK in the
       first pclk cycle after the release behaves as under Reset.
     - ``mask_core_reset``
   * - presetn in traffic with STATION_MASK set
     - The mask is kept and the words stay masked. A read or a write of
       STATION_MASK in the first pclk cycle after presetn rises completes
       normally.
     - ``mask_bridge_reset``
   * - presetn during an APB transfer, with hits and accepts running
     - The transfer is cut off and may or may not have taken effect. The
       core keeps its configuration and counters, and the trigger words and
       events go on.
     - ``bridge_reset``
   * - Transfer whose setup phase is in the first pclk cycle after presetn
       rises
     - Ends normally, with the longer access phase stated under APB.
     - ``bridge_reset``
   * - Transfer whose setup phase is in the cycle in which presetn rises, so
       that its access phase is the first cycle after
     - Ends normally with the right data, and its access phase lasts 10
       pclk cycles, as stated under APB.
     - ``bridge_reset``

Known gaps
~~~~~~~~~~

- No run reaches the age guard, which a served event does not reach at
  design occupancy, so the truncated flag and TRUNCATED are seen only at 0.
  The bench fails every truncated trailer of a served accept, and a fault in
  the guard itself would not be seen.
- Counter reads during traffic are not compared, only those in quiet
  periods, and no run clears a saturated counter.
- The exact edge at which a clear or a configuration write lands inside its
  transfer is left open, so the bench checks ranges there.
