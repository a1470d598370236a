20: station from placement to GDS
=================================

This was the first run of the station through the clock tree, global and
detailed routing and fill. It started from the placement of run 04 as it
stood after the scan stitching and port buffering (+0.45 ns setup, ideal
clocks). Setup repair behind the tree used the flow constraints, in which
scan_en and test_mode are free.

Clock tree
----------

The tree was built with leaf clusters of 8, the libraries' fanout limit, and
a skew bound of 150 ps. It took 843 buffers in 9 levels, with a
latency of 1546.4 to 1654.5 ps, skew 108.1 ps, 84.8 ps of slew at the worst
register and 109,748 um of wire, with a clock gate reached 874.2 ps before
the last register (the tree builder's lines are in
tools/logs/20_station_cts.txt).

report_clock_skew gives 1.21 ns, because it pairs the label map's read gate,
which sits high in the tree, with the latest register. The registers
themselves lie 268 ps apart by the timer, derates included.

Setup repair then began at -0.70 ns. The worst endpoints were reset pins in
the totals and the sweep, reached from test_mode through the reset bypass,
which only the free test_mode opens. It resized 1,470 cells.

Hold at the SRAMs on global routes
----------------------------------

Global routing finished with no overflow, but hold failed by a few
picoseconds at every corner, on a write-data input of the lane 1 SRAM:

.. code-block:: text

   Startpoint: g_lane[1].u_hitlist.write_data[22]$_DFF_PP0_
   Endpoint: g_lane[1].u_hitlist.u_ram.u_macro
     0.846 ^ g_lane[1].u_hitlist.u_ram.u_macro/A_CLK
     0.324    1.199   library hold time
   groute fast: setup 2.840 ns, tns 0.000 ns, hold -0.010 ns, tns -0.010 ns

The clock wire to the SRAM pins came out about 0.16 ns longer on the global
routes than the placement estimate had it, so the 0.1 ns of extra hold margin
given to the macro inputs behind the tree was used up. The flow now repairs hold
once more on the global routes, with the same extra margin at the SRAM clock
pins, and routes the new buffers incrementally before the antenna repair.

======================= ================ ================
figure                  before           after
======================= ================ ================
hold at global route    -0.010 ns (fast) +0.091 ns (fast)
hold buffers, global    0                318
overflow                0                0
setup at global route   +1.129 ns        +1.129 ns
======================= ================ ================

Routing and finish
------------------

Detailed routing started with 181 violations, mostly Metal2 spacing and
shorts, and ended clean in the second iteration. Its antenna cure added 31
jumpers and 2 diodes, after the 2 diodes of the global-route repair. Fill
placed 32,609 fill cells without decap. On extracted wires the station had
+1.25 ns of setup at the slow corner and +0.07 ns of hold at the fast corner.
A partial sign-off run of the layout and timing checks (placement, macros,
grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions) passed all 13, with +1.155 ns setup and +0.076 ns
hold.

Unchecked
---------

The SRAM's fast view is the -55 C one, so hold at the macro inputs at the
fast corner rests on another temperature, and the 0.1 ns margin stands in for
the difference. The extraction in the flow is nominal, while sign-off scales
capacitance by 1.12 and 0.88 at the slow and fast corners. Shift mode was not
reported by the flow.
