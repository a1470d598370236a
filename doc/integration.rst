Rhodizite-MCF integration notes
===============================

These notes are for the team that places ``mcf_top`` in the chip. The ports
and their behaviour are in the interface note, and the design plan gives the
reasons behind the figures here. Every figure is from release 1.4, the top
of run 66 and the station of run 59, signed off again in run 66, built on
the kit's own cell views (revision 0.1.4), unless stated. Release 1.4 has
the register STATION_MASK of release 1.3 and a readout that asks the
stations for a queued event ahead. Its top is built by the whole flow, and
its stations are release 1.2's, unchanged. The outline and the pins are
those of release 1.2.

Release 1.4 and the production part
-----------------------------------

The production sky130 part and release 1.2 have no register at 0x014, so a
read there ends with apb_pslverr and returns 0, and a write ends with
apb_pslverr and changes nothing. On releases 1.3 and 1.4 STATION_MASK
stands there (interface note, Station mask), and a read of 0x014 ends
without apb_pslverr. Board software can tell the parts apart by that read.

The production part and releases 1.2 and 1.3 ask the stations for an event
only at its header. Where events queue, release 1.4 sends each event after
the first sooner, and may take an event's words from the stations in
another order (interface note, Readout stream). The events, their headers,
trailers and hit words are the same, except that those parts can cut the
last of a full queue of full events at the age guard. With STATION_MASK at
its reset value of 0, release 1.4 gives the trigger words of the production
part cycle for cycle on the workload, and the same readout events
(``make compare-ref-1.0``, which compares the readout event by event). The
IHP netlists and a sky130 reference of the same RTL agree cycle for cycle,
at STATION_MASK 0 and with a station masked (``make compare-ref`` and
``make compare-ref-mask``).

Views
-----

``make handoff`` builds the block and collects in ``build/handoff``:

================================= ==============================================
file                              content
================================= ==============================================
mcf_top.gds                       the block's layout, the four partitions merged
mcf_top.lef                       abstract: outline, pins, obstructions on
                                  Metal1 to TopMetal1, supply pins on TopMetal1
mcf_top_slow.lib, _typ, _fast     functional timing views at
                                  slow_1p08V_125C, typ_1p20V_25C and
                                  fast_1p32V_m40C, each written with its
                                  corner alone
mcf_top_shift_slow.lib, _typ,     timing views of scan shift at the same
_fast                             corners
mcf_station_slow.lib, _typ, _fast the partition's timing views, for timing the
                                  top's netlist with the partitions as blocks
mcf_top.v, mcf_station.v          routed netlists of the top and the partition
mcf_top_CORNER.spef,              parasitics of the top and of one partition
mcf_station_CORNER.spef           at each corner (read the partition's once
                                  for each of u_station0 to 3)
mcf_top_MODE_CORNER.sdc           stand-alone constraints for func and shift
                                  mode at each corner
================================= ==============================================

Each timing view is written in a session that loads its own corner alone,
from the constraints of its mode without the driving-cell lines, because a
driver at the clock port would be counted into every arc. The chip's own
driver is given in the chip's constraints. The shift views differ from the
functional ones at rst_n and presetn. In scan test both reach the resets of
their registers past the synchronizers, which makes the recovery arc of
rst_n 4.663 ns longer at the slow corner, so the chip must time scan shift
with the shift views (run 46).

The views hold the input checks with the block's 5% derates in them, and the
clock-to-output arcs without them, so the chip's own 5% derate of cell
delays completes the output arcs. A chip that derates by another factor
moves the output arcs by that factor and leaves the input checks as they
are.

The SPEF files hold one extraction of the routed wires, written once for
each corner with the capacitance scaled as sign-off scales it. The scale
stands in the C_UNIT line of each file (1.12 PF at slow_1p08V_125C, 1 PF at
typ_1p20V_25C and 0.88 PF at fast_1p32V_m40C), and each file must be read at
its own corner.

``make check-handoff`` checks the folder. Every view must be present and not
empty, the abstract's pins must match the netlist's ports and the pin order
of the interface note, and neither the GDS nor the abstract may hold a shape
on TopMetal2 or TopVia2 (GDS layers 134 and 133 in the kit's layer map). On
the views of run 54 it finds 481 signal pins and the two supply pins, and no
shape on either layer.

Constraints
-----------

The block's committed constraints count the port budgets from the mean clock
arrival of the routed tree, which a helper of the sign-off command finds at
run time. The chip team does not have that helper, so ``make handoff`` writes
the hand-off constraints with ``scripts/handoff_sdc.tcl``. They are plain SDC,
one file for each mode and corner, and give every port delay as a number.

Each number is the budget moved by the clock arrival at the block's reference
register, the register nearest the mean arrival, at that corner. The clocks
must be propagated (the files say so). With the late and early arrival of
the reference register:

- An input delay is the budget plus the late arrival for setup, and the
  early arrival for hold.
- An output delay is the budget less the early arrival for setup, and less
  the late arrival for hold, which gives a negative hold delay.

============ ================== ================== ==================
clock        slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C
============ ================== ================== ==================
clk_core     2.6874, 2.3787 ns  1.7390, 1.5390 ns  1.2062, 1.0638 ns
pclk         1.5581, 1.3789 ns  1.0194, 0.8962 ns  0.7106, 0.6206 ns
============ ================== ================== ==================

The table gives the late and early arrival of each reference register on the
routed top of run 66, with the parasitics of the hand-off folder, as the
hand-off constraints print them. At the slow corner the hits therefore have
an input delay of 6.6874 ns for setup and 2.3787 ns for hold.

These arrivals include the 5% derates, and they come from the flow's
extraction in the hand-off folder, which gives clock nets more capacitance
than sign-off's (run 32). They are therefore later than sign-off's mean
arrivals under Clocks.

``make handoff-timing`` times every port of the top twice for each mode at
the slow and fast corners: on the routed database with the committed
constraints, and on the hand-off views alone (netlist, Liberty of the kit
and of the partition, SPEF and the hand-off SDC). On run 66 the 947 timed
port paths of each mode agree within 0.1 ps at both corners once the
common-path credit is taken out. The typical corner is not among the
check's corners. It was timed once on the views of run 40
(``HANDOFF_TIMING_CORNERS=typ``), with the same result, and not on later
views.

That credit is the one difference. With a reference register, the timer
removes the pessimism of the clock path that an output's launching register
shares with the reference register, and a plain number cannot carry that.
The hand-off constraints are therefore more pessimistic at the outputs, by
up to 0.160 ns at the slow corner and 0.034 ns at the fast corner on run 66
(0.102 ns at the typical corner on run 40's views). The chip's capture register
shares none of the block's clock tree, so we take the hand-off figures as
the right ones. Inputs get no such credit and agree exactly. The top's ECO
stage repairs output hold against a minimum output delay of -0.09 ns
(constraints/mcf_top.eco.sdc), so that the hand-off views meet hold without
the credit. On run 66 their worst port hold is +0.033 ns at the input
apb_paddr[8] at the fast corner, and their worst output hold +0.055 ns at
trig_word[13] there, where the committed constraints, with the credit, read
+0.089 ns.

Timing views against the netlist
--------------------------------

``make liberty-views`` compares the top's timing views with the routed
netlist, arc by arc. For each mode and corner it times the block twice with
the hand-off SDC of that mode and corner:

- the view of that mode alone, in a generated wrapper with the top's ports;
- the routed netlist with its SPEF and the partitions by their views, as
  ``make handoff-timing`` does.

An arc is a port, a clock, the side (setup and hold at an input, the latest
and the earliest clock-to-output at an output) and the edge at the port.
The check fails where the two slacks of an arc differ by more than 20 ps, or
where an arc is timed in one session only.

The clock ports are driven ideally in both sessions, at time zero, with the
slew that the SDC's driving cell gives into the view's clock pin (0.333 ns
rising on clk_core at the slow corner on run 44's views). On run 44 the
clk_core pin drove 1.3 mm of wire, which the view lumps into a 0.20 pF pin,
while in the routed net the wire's resistance shields the driver from part
of it, and with the driving cell itself clk_core reached the view's arcs
about 35 ps later than the routed tree. Since run 47 each clock pin drives
one root buffer beside it (0.019 pF). The data inputs keep the SDC's driving
cell and the outputs its 10 fF load. A port buffer that stands far from its
pin makes the same error on a data input: on run 47 apb_paddr[2] and [4]
drove 1 mm of wire to buffers in the channel, and their arcs differed by
70 ps, so the top keeps every port buffer beside its pin.

Two arcs of each mode and corner are recovery checks against pclk under a
bound that ignores clock latency: presetn into its reset synchronizer, and
rst_n into the bridge's flag of a core in reset. The view's arc counts the
clock tree to that register, as every setup arc does, and the bound leaves
it out, so the view's slack is larger by the early clock arrival at the
register. The check reads that arrival on the netlist and takes it off
before it compares these arcs. Both are asynchronous inputs in the chip,
and the chip's constraints decide how to bound them.

========= ====== ===== ================================ =============
mode      corner arcs  largest difference, ps           bounded arcs,
                                                        rest ps
========= ====== ===== ================================ =============
func      slow   1892  -5.6 (scan_out[3], clk_core,     9.1
                       latest, rising)
shift     slow   1892  -5.6 (scan_out[3], clk_core,     9.1
                       latest, rising)
func      typ    1892  -1.8 (apb_pwdata[29], pclk,      3.1
                       setup, rising)
shift     typ    1892  -1.8 (apb_pwdata[29], pclk,      3.1
                       setup, rising)
func      fast   1892  -1.2 (scan_out[0], clk_core,     0.4
                       latest, falling)
shift     fast   1892  -1.2 (scan_out[0], clk_core,     1.2
                       latest, falling)
========= ====== ===== ================================ =============

A difference is the view's slack less the netlist's, so a negative one is a
view slightly more pessimistic than the layout. The last column gives the
larger of the two bounded arcs' differences once the clock arrival is taken
off. These are the views of run 54. On run 44's views, with the shift views
written by run 46, the largest difference was -6.4 ps.

Outline and layers
------------------

The block is 2830.56 x 2177.28 um. Its signals use Metal1 to TopMetal1, and
TopMetal2 and TopVia2 are left to the chip. All pins stand on the die edge,
none on the north edge. The sky130 part and this part share one pin order,
the interface note's, which the table repeats in short.

===== ==== ====== ======== ============== =====================================
edge  pins layer  pitch um span um        order
===== ==== ====== ======== ============== =====================================
west  279  Metal3 1.26     y 1263.88 to   north to south: clk_core, rst_n,
                           913.40         hit_valid[0:7], hit_data bit by bit
                                          across the streams (hit_data[0],
                                          [32], ..., [224], hit_data[1], ...),
                                          l1a_valid, l1a_bx[0:11]
east  99   Metal3 1.26     y 1150.48 to   north to south: trig_valid,
                           1026.80        trig_word[0:63], ro_valid, ro_last,
                                          ro_data[0:31]
south 103  Metal2 0.96     x 2709.98 to   west to east: scan_en, test_mode,
                           2808.10        scan_in[0:8], scan_out[0:8], pclk,
                                          presetn, apb_psel, apb_penable,
                                          apb_pwrite, apb_paddr[0:11],
                                          apb_pwdata[0:31], apb_prdata[0:31],
                                          apb_pready, apb_pslverr
===== ==== ====== ======== ============== =====================================

The spans run over the pin shapes in the abstract, the same in runs 40, 44
and 52.

The block's routing grid is the kit's own (0.48 um in x and 0.42 um in y on
Metal1 to Metal5, 2.28 um from 1.64 um on TopMetal1). Counted from the
block's origin in the abstract of run 44, all 378 Metal3 pins stand on the
0.42 um grid in y and all 103 Metal2 pins on the 0.48 um grid in x. The flow
scripts' ihp-sg13g2 platform has another track script, with Metal3 tracks
0.48 um apart in y, which these pins do not follow, so a chip flow on that
platform should take the kit's grid. The south pins
lie under the east strip.

Power
-----

VDD and VSS are vertical TopMetal1 straps 4 um wide at a 50.4 um pitch, VDD
and VSS alternating every 25.2 um, over the whole height of the block. The
chip's TopMetal2 straps cross them and feed them through TopVia2.

The abstract gives as supply pins only the straps that the top draws itself.
Those are five full-height straps of each supply in the strips (left edges
of VDD at x = 61.52, 111.92, 2682.32, 2732.72 and 2783.12 um, of VSS at
x = 36.32, 86.72, 2707.52, 2757.92 and 2808.32 um), and over the partitions
the pieces in the three channels and short stubs at the north and south
edges. Over a partition a strap is the partition's own and is covered by the
TopMetal1 obstruction, so the chip's TopVia2 must land on the pin shapes.

The static IR drop of 3% a rail is shared between the block and the chip.
The block keeps 1.5% for itself (at most 0.101% in the top and 0.071% in a
partition at sign-off, with ideal supplies on the TopMetal1 pins), and the
chip's grid has the other 1.5% down to the block's pins.

Power on the workload at sign-off is 69.04 mW for the whole block. Of that,
56.16 mW is the four partitions by their Liberty views (14.04 mW each at the
partition's own sign-off) and 12.88 mW the top's own cells (run 66), 4.50 mW
of them in sign-off's clock group. The design plan's Dynamic power section
says what is gated. Release 1.3 read 65.60 mW on the same workload. The
workload run ends at a fixed cycle, and with the readout asking ahead 60
events leave within it instead of 51, so the stations read their SRAMs more
often in the same time. The top's clock tree of buffers of drive 4 to 16
(801 cells) draws 1.18 mW more than the tree builder's own choice of cells
(725 cells; sign-off's power check alone gave its clock group 3.32 mW on
run 65's layout, rebuilt to the same DEF), which missed the flat skew
target at the fast corner.

The chip's power budget should not be set from the sign-off figure alone.
Sign-off takes each SRAM at 2.78 mW on the workload, which is what its
typical Liberty view gives when every pin of the macro switches as an
independent signal. An estimate from the macro's energy per access (58.92 pJ
a write and 48.27 pJ a read at the typical corner, with the enable duties of
the workload: writes in 42% of cycles, reads in 55%) gives about 5.21 mW a
macro, twice sign-off's figure (run 56). Those duties are release 1.2's. In
run 65 the workload run makes 18% more replay reads (5,142 against 4,359,
counted in a copy of the RTL), which raises the read duty to about 57% and
the estimate to about 5.25 mW a macro. On that estimate each partition draws
about 4.9 mW more than sign-off reports (2.78 mW a macro there), and the
block about 88.8 mW on the workload.
Both figures rest on the macro's typical view alone, and neither was checked
against another model of the macro. We advise budgeting the block's supply
for the estimate.

Clocks
------

clk_core runs at 100.20 MHz (9.98 ns) and pclk at 25 MHz, and the two are
asynchronous. Each clock pin drives one sg13g2_buf_16 beside it, so the
chip's clock driver sees 19.6 um of wire and 0.018 pF on clk_core and
27.4 um and 0.019 pF on pclk at the slow corner, on sign-off's parasitics
of run 65, whose wires to those buffers run 66 keeps (release 1.0: 1,339 um and 0.174 pF on clk_core, 242 um and 0.050 pF on
pclk). The block's own clock trees run from those buffers to the registers,
and the chip sees their insertion delay. In the top, clk_core reaches the
four stations' clock pins through a trunk of its own, three sg13g2_buf_16
drivers in a mirrored layout behind three sg13g2_buf_8 stages, which bring
the stations' mean arrival near that of the top's registers at both corners
(design plan, Clock distribution). The top's tree is built of
sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16, its leaves aiming at 60 ps of
slew. The ECO puts a buffer ahead of the early leaves of the top's tree,
moves a late leaf beside its branch's driver (none on run 66), sizes the
drivers on the clock path of the top's register at the end of the flat span
at the fast corner one size either way (four drivers on run 66), and then
balances the stations' trunk against the top's registers. The figures
below are the clock arrivals at the top's registers in run 66 on sign-off's
parasitics, without derates, the same in both modes. The skew is the spread
between the earliest and the latest register.

=============== ======== ============= ======= ======== ======
corner          clock    registers     mean    range    skew
=============== ======== ============= ======= ======== ======
slow_1p08V_125C clk_core 3310          2.528   2.472 to 0.140
                                               2.612
slow_1p08V_125C pclk     91            1.453   1.420 to 0.079
                                               1.499
fast_1p32V_m40C clk_core 3310          1.138   1.074 to 0.113
                                               1.187
fast_1p32V_m40C pclk     91            0.663   0.638 to 0.069
                                               0.707
=============== ======== ============= ======= ======== ======

Times are in ns. The eight lockup latches that start the clk_core chains
are not counted. The typical corner was not measured on these layouts.

The partitions' registers sit behind their Liberty views in these figures.
Counted flat with them, the project's clock report reads 2.472 to 2.737 ns at
the slow corner and 1.074 to 1.187 ns at the fast corner, a skew of 0.265 ns
and 0.113 ns against the design plan's targets of 0.30 ns and 0.15 ns. The
top's mean arrival is 0.097 ns earlier (slow) and 0.012 ns later (fast) than
the stations' mean, and the four stations' means lie within 2 ps at both
corners. Sign-off's port skew, the spread at the registers next to the
ports, is at most 0.080 ns on clk_core and 0.048 ns on pclk in func mode.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in the top. The interface note gives
the behaviour at the ports.

- rst_n alone resets the core: the data path, queues, configuration and
  counters. Hits and accepts are ignored while it is low, and trig_valid and
  ro_valid stay low. Its release is timed like the hits (4.0 ns), because it
  sets the window frame, and window 0 starts two edges after it is sampled
  high. An APB transfer that meets a core reset may end with apb_pslverr, and
  none hangs.
- presetn alone resets the bridge only. The configuration and counters in
  the core are kept, and apb_pready, apb_pslverr and apb_prdata are 0 while
  it is low. It is asynchronous and bounded at 9.0 ns to its synchronizer.

In scan test (test_mode at 1) every reset synchronizer is bypassed, so the
tester owns both resets.

Modes and scan chains
---------------------

===== ======= ========= ============================
mode  scan_en test_mode clocks
===== ======= ========= ============================
func  0       0         clk_core 9.98 ns, pclk 40 ns
shift 1       1         both 40 ns
===== ======= ========= ============================

Scan is full, with mux-D scan flops. Nine chains run from scan_in[k] to
scan_out[k], as the statement of work asks at the top. Chains 0 to 7 run on
clk_core, each through a segment of the top and then one of the two chains of
station k / 2. Chain 8 runs on pclk through the bridge alone. A lockup latch
starts each clk_core chain.

===== ======== ========== =========== ========
chain clock    top part   partition   length
===== ======== ========== =========== ========
0     clk_core 407        u_station0  2696
1     clk_core 408        u_station0  2698
2     clk_core 407        u_station1  2696
3     clk_core 408        u_station1  2698
4     clk_core 408        u_station2  2697
5     clk_core 407        u_station2  2697
6     clk_core 408        u_station3  2697
7     clk_core 408        u_station3  2698
8     pclk     91                     91
===== ======== ========== =========== ========

The lengths are those that the project's scan shift check walked through the
routed netlists of run 54. A partition's chains hold 2289 (chain 0) and 2290
(chain 1) flops.

Port budgets
------------

Every budget counts from the mean clock arrival, as given under Constraints.

======================================= ======== ================ ===============
ports                                   clock    input delay ns   output delay ns
======================================= ======== ================ ===============
west edge inputs, rst_n included        clk_core 4.0 max, 0.0 min
trig_valid, trig_word                   clk_core                  4.5 max, 0.0 min
ro_valid, ro_last, ro_data              clk_core                  5.0 max, 0.0 min
apb_* inputs and outputs                pclk     18.0 max, 0.0    18.0 max, 0.0
                                                 min              min
scan_in[0:7], scan_out[0:7]             clk_core 4.0 (func), 16.0 4.0 (func), 16.0
                                                 (shift)          (shift)
scan_in[8], scan_out[8]                 pclk     16.0             16.0
presetn                                 none     9.0 ns bound,
                                                 no hold
scan_en, test_mode                      none     held by the mode
======================================= ======== ================ ===============

The functional ports keep their budgets in shift mode. The two clocks are
crossed only through synchronizers, each crossing bounded at 9.0 ns.

Sign-off state
--------------

Release 1.4 is signed off (run 66): one ``make signoff`` from a clean
checkout of commit a8cbf81 gave SIGNOFF PASS at both levels and passed
every project check, the clock report among them. The top passes 31 checks of
the sign-off command, the stations by their Liberty views, and the station
29. ``signoff run --release`` gives SIGNOFF PASS at both levels, the
station with 30 checks and the top with 32. The station's layout is
release 1.2's, and a project check compares its DEF with release 1.2's
digest (``make check-start``). Run 67 rebuilt the same layout, with the
bench's orbit run also checking the decoded crossing of an accept in every
slot, and gave the same verdicts, figures and project checks, with and
without ``--release``, and again in a fresh clone of commit 7e5b93c.

The top leaves 0.976 ns of setup slack at the slow corner, from the
register file's request address to its read data, and 0.030 ns of hold
slack at the fast corner, at the hit inputs. Flat timing of the top and
four partitions on sign-off's parasitics passes at the slow and fast
corners in both modes, with 0.974 ns of setup slack and 0.058 ns of hold
slack between registers, and 0.024 ns of hold slack with the ports. The
station has 1.090 ns of setup and 0.082 ns of hold slack.

With the hand-off views and constraints, the worst hold slack at a port is
0.033 ns (apb_paddr[8], fast corner), and at an output 0.055 ns
(trig_word[13]), without the common-path credit.

Sign-off's antenna check does not see the partitions' gates from the top. The
top puts a diode beside every partition input and every gate a partition
drives, and a stricter copy of the kit's antenna deck (``make
antenna-strict``) finds no marker in the block's GDS of run 66 and 12 on its
bad case.

Open
----

- At the outputs the hand-off constraints are more pessimistic than the
  committed ones by the common-path credit (up to 0.160 ns), as given under
  Constraints.
- The abstract closes TopMetal1 over the whole outline, over the supply pin
  shapes too. No chip router has been tried on it.
- The timing views are compared with the netlist at one point of their
  tables, the slews of the hand-off SDC's driving cell and its 10 fF load.
- Sign-off's power takes each SRAM at about half of its per-access estimate,
  as given under Power.
