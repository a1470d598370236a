61: a designed clock trunk to the four station pins (release 1.2)
===================================================================

Run 60 showed that the stations' clock distribution, left to the tree
builder, moves with any change to the tree stage: on the new estimate the
pins of stations 2 and 3 arrived 0.13 ns after those of stations 0 and 1,
and the flat skew failed its targets at both corners. Run 57 had tried a
trunk of its own for the four pins, which matched at the tree stage but
routed 10 to 33 ps apart, and left three things untried: a wiring rule of
the trunk's own, its layers, and routing it first. This run tries them on
run 60's flow and takes the trunk into the top's clock script.

Design
------

flow/mcf_top/clock.tcl, behind the tree:

- The tree builder builds the top's tree with the station pins on it, as
  before, so that the top's own tree is its usual one. The station pins
  then leave it, with the tree cells that drove only them.
- A sg13g2_buf_16 midway between the pins of stations 0 and 1 drives that
  pair, another midway between stations 2 and 3 the other pair, and a third
  midway between those two both. Every position comes from the clk_core
  root net and the pins in the database. The drivers stand in one column of
  the west strip, fixed, mirrored about the head's row. The stage stops if
  the legs of one trunk net differ by more than one row (3.78 um); it was
  seen to stop with a tolerance of 0.5 um.
- The trunk's nets get a rule of their own (create_ndr, assign_ndr): double
  width and spacing on Metal2 to Metal5, and TopMetal1's own width.
- The route settings (flow/mcf_top/route.tcl) keep the trunk's nets to
  Metal5 and TopMetal1, and route them first within 5% of their pins' half
  perimeter (tools/hooks/trunk.tcl). The input bus fills Metal2 and Metal4
  in the west strip (up to 234 of about 240 Metal4 tracks), while TopMetal1
  there is under a third used.
- Equal sg13g2_buf_8 stages go ahead of the trunk or of the top's tree, one
  at a time, against the stations' timing views read at the slew that the
  pins see. A step is kept where it lowers the larger flat skew over its
  target, or leaves it and lowers the larger offset over its target. A step
  may instead make every driver of one trunk level a size smaller, where
  the slew at the pins stays under 0.12 ns at the typical corner. The ECO
  runs the same balance on the extracted wires.

Trials
------

All on run 60's flow from run 59's placement, with the routed station of
run 59, at 4 threads. Figures are the project's clock report run on the
flow's extraction of the routed top (10_eco) and the station's extraction,
not on sign-off's parasitics. Slow / fast, ns unless marked.

================================ ========== ============= =============== ============= ===== =============
trial                            pins, ps   top skew      offset          flat skew     hold  setup / hold
                                                                                        cells (flow)
================================ ========== ============= =============== ============= ===== =============
run 60 (tree builder)            138 / 94   0.277 / 0.124 -0.063 / +0.018 0.336 / 0.170 394   0.580 / 0.026
run 57's trunk, unchanged        27 / 24    0.266 / 0.134 -0.044 / +0.057 0.266 / 0.177 569   0.887 / 0.034
+ full flat figure, rule         31 / 30    0.262 / 0.121 -0.144 / +0.030 0.332 / 0.136 287   1.682 / 0.029
+ Metal5 and TopMetal1           16.5 / 9.2 0.142 / 0.091 -0.106 / +0.041 0.278 / 0.121 282   1.625 / 0.033
+ routed first, length bound     10.5 / 6.9 0.146 / 0.091 -0.144 / +0.026 0.316 / 0.105 273   1.628 / 0.036
+ views at the pins' slew        10.4 / 6.9 0.146 / 0.091 -0.051 / +0.066 0.223 / 0.144 444   1.617 / 0.032
+ TopMetal1 at its own width     8.0 / 4.3  0.153 / 0.086 -0.106 / +0.044 0.276 / 0.120 293   1.490 / 0.035
(taken)
taken, drivers 2 um further west 8.8 / 5.4  0.149 / 0.095 -0.142 / +0.045 0.317 / 0.127 263   1.542 / 0.023
the same, a trunk level smaller  5.6 / 3.3  0.147 / 0.095 -0.117 / +0.068 0.288 / 0.148 363   1.541 / 0.020
================================ ========== ============= =============== ============= ===== =============

"Full flat figure": run 57's balance took a station's earliest register at
its pin plus the view's smallest clock tree path, and left the stations'
earliest registers out of the flat skew, so its first trial read 0.128 ns
at the fast corner where the report reads 0.177. At double width on
TopMetal1 the northern pair's net took 112 um more wire than the southern
pair's. A choice of three stage cells was also tried and gained nothing
steady.

Findings:

- The layers and the routing order matched the trunk: the four pins arrive
  within 8 ps at the slow corner and 4 ps at the fast one, against 24 to
  138 ps before. The top's own register skew fell too.
- The balance has little room. On the routed wires the top's registers come
  0.17 to 0.21 ns after the stations before any stage, alike at both
  corners, and a sg13g2_buf_8 stage moves the stations 0.10 ns at the slow
  corner but 0.045 ns at the fast one. The stages that close the slow
  corner leave the top late at the fast one, and the window that meets both
  flat targets is about one stage wide. With the driver column moved 2 um,
  neither three nor four stages met both; one trunk level a size smaller
  did, with 12 and 2 ps to spare. A delay that is alike at both corners,
  which buffers do not give, would widen it. We found none.
- Hold cells follow the final stage count (263 to 444): where the ECO ends
  with the top later at the fast corner, it pads more.

The taken trial is committed (e4a7973 and 3d5e9d2). Built in the project
folder with the ECO's leaf-size change of run 60 it gives the same figures
and the same 293 hold cells, with a different DEF.

.. code-block:: text

   balance: top registers +0.172 ns (slow) and +0.176 ns (fast) from the stations' mean arrival, flat skew 0.373 and 0.262 ns, station pins within 0.008 and 0.004 ns, no stages
   balance: top registers -0.119 ns (slow) and +0.049 ns (fast) from the stations' mean arrival, flat skew 0.290 and 0.135 ns, station pins within 0.008 and 0.004 ns, 3 stages ahead of the stations and 0 ahead of the top's tree, trunk sg13g2_buf_16/sg13g2_buf_16
   eco: trim made 0 clock drivers smaller

Sign-off
--------

The station is run 59's layout, rebuilt by the flow to the same DEF with a
new GDS, and signed off again on that GDS (SIGNOFF PASS, 30 checks,
runs/excerpts/61_signoff_station.txt). The top passes with ``--record``
(runs/excerpts/61_signoff_top.txt):

.. code-block:: text

   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ =============== =============== ===============
figure                           release 1.1     run 59          run 61
================================ =============== =============== ===============
top setup / hold                 +0.939 / +0.079 +0.314 / +0.083 +1.595 / +0.040
flat setup / hold between        +0.714 / +0.077 +0.314 / +0.088 +1.088 / +0.033
registers
top placed cells                 19,389          19,283          17,808
top hold cells                   1,529           1,701           293
top repair cells                 3,203           2,953           2,938
top clock tree cells             717             733             689
top cells' power, mW             12.99           11.53           11.44
block power, mW                  81.42           65.58           65.49
top mutants (control)            86.7% (100%)    90.0% (100%)    90.0% (100%)
IR drop, top                     0.11%           0.10%           0.09% (1.14 mV)
================================ =============== =============== ===============

The top's cells by class, in mW (scripts/power_breakdown.py on the sign-off
run): clock tree 3.158, clock gates 0.111, registers 6.139, logic 0.957,
repair buffers 0.648, hold cells 0.101, port buffers 0.328. Against run 59
the clock tree takes 0.069 mW more and the hold cells 0.174 mW less.

Clock report on sign-off's parasitics (runs/excerpts/61_checks.txt):

.. code-block:: text

   mcf_top        3261 registers, insertion delay 2.459 to 2.583 ns (mean 2.511), skew 0.124 ns
   u_station0     4579 registers, insertion delay 2.534 to 2.726 ns (mean 2.617), skew 0.192 ns
   u_station1     4579 registers, insertion delay 2.538 to 2.730 ns (mean 2.621), skew 0.192 ns
   u_station2     4579 registers, insertion delay 2.524 to 2.716 ns (mean 2.607), skew 0.192 ns
   u_station3     4579 registers, insertion delay 2.525 to 2.717 ns (mean 2.607), skew 0.192 ns
   flat          21577 registers, insertion delay 2.459 to 2.730 ns (mean 2.597), skew 0.272 ns
   offset of the top's mean arrival from the stations' at slow: -0.102 ns (target 0.300 ns)
   mcf_top        3261 registers, insertion delay 1.115 to 1.203 ns (mean 1.167), skew 0.088 ns
   flat          21577 registers, insertion delay 1.085 to 1.203 ns (mean 1.131), skew 0.118 ns
   offset of the top's mean arrival from the stations' at fast: +0.042 ns (target 0.150 ns)

The stations' means lie within 14 ps at the slow corner and 8 ps at the
fast one. The flat skew is 0.272 ns against 0.300 at the slow corner and
0.118 ns against 0.150 at the fast one, 28 and 32 ps of margin, without the
ECO's trim, which made no driver smaller.

Other project checks on this layout, all passing:

- Flat timing in both modes at both corners: setup +1.088 ns (slow, func,
  set by the station), hold +0.033 ns between registers and +0.031 ns with
  the ports (fast).
- ``make handoff-timing``: worst port hold +0.004 ns (trig_word[59], fast)
  on the hand-off views, which carry no common-path credit; run 59 read
  -0.005 ns at trig_word[1]. Worst port setup +1.714 ns (rst_n, slow).
- ``make liberty-views``: 1892 arcs a mode and corner, largest difference
  5.0 ps.
- ``make compare-ref`` and ``make compare-ref-1.0``: 4,119 cycles, 0 differ.
- Scan shift through all chains (0 mismatches), four-state reset, strict
  antenna (0 markers), hand-off views, hit-list bench, port checks, wrap
  bench and kit check.

Open
----

- The flat skew's margin comes from one stage of the balance, and a buffer
  stage moves the slow and fast corners unequally (see Findings).
- The hit inputs keep about 250 hold cells for their port budget (run 60).
- The typical corner's clock figures were not read beyond the slew at the
  station pins.

Fresh clone and release runs
----------------------------

A fresh clone of bf05e08 (the design and flow of e4a7973 with this run's
recorded figures), with an empty build folder and HOME, ran ``make signoff``
in 56 minutes and exited 0 (runs/excerpts/61_fresh_clone.txt). Both DEFs
came out byte for byte the same as this run's. The station signed off with
30 checks and the top with 31, and every project check passed. We compared
its figures with the README line by line: setup and hold at both levels and
flat, the clock report at both corners, the hand-off port timing, the
Liberty views, the reference comparisons, scan shift and the strict antenna
check all read the same.

``signoff run signoff/NAME.toml -j 8 --release`` then gave SIGNOFF PASS at
both levels (mcf_station 30 checks, mcf_top 31), with signoff/pending
empty (runs/excerpts/61_release.txt).
