53: release 1.1 from a fresh clone
==================================

A fresh clone of commit a98ddb9, with an empty build folder and an empty
HOME, ran ``make signoff``. It took 2,751 s (46 minutes) and ended with exit
code 2, because one project check failed: the clock report's flat skew at
the fast corner (0.152 ns against the plan's 0.150 ns, runs 51 and 52).
Every other check passed.

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ANTENNA STRICT PASS
   HANDOFF CHECK PASS
   HANDOFF TIMING PASS func slow (and shift slow, func fast, shift fast)
   LIBERTY VIEWS PASS func slow (and the five other modes and corners)
   KIT CHECK PASS
   COMPARE PASS
   FLAT TIMING PASS at slow in func (and the three other modes and corners)
   MISS clk_core skew 0.152 ns flat at fast is over the target of 0.150 ns
   CLOCK REPORT FAILED: 1 misses
   CHECK FAILED: verify

The record check of both levels compared their figures with
runs/signoff.csv (station of run 50, top of run 52) and passed. Both routed
DEFs are the same, byte for byte, as those of runs 50 and 52.

The figures of the fresh clone against the README:

============================== ================= =================
figure                         README            fresh clone
============================== ================= =================
station setup / hold           +0.712 / +0.069   +0.712 / +0.069
top setup / hold               +0.940 / +0.079   +0.940 / +0.079
station / top power            17.11 / 81.42 mW  17.11 / 81.42 mW
placed cells, station / top    23,064 / 19,371   23,064 / 19,371
top IR drop                    0.11%             0.11%
flat setup / hold, registers   +0.714 / +0.077   +0.714 / +0.077
station skew, slow / fast      0.140 / 0.063 ns  0.140 / 0.063 ns
top skew, slow / fast          0.225 / 0.088 ns  0.225 / 0.088 ns
offset, slow / fast            +0.079 / -0.077   +0.079 / -0.077
clk_core port, slow            25.8 um, 0.019 pF 25.8 um, 0.019 pF
pclk port, slow                16.1 um, 0.017 pF 16.1 um, 0.017 pF
timing views, largest          5.7 ps            5.7 ps
reference comparison           4,119 cycles, 0   4,119 cycles, 0
                               differ            differ
scan shift, station / top      4,661 / 27,256    4,661 / 27,256
                               bits, 0 wrong     bits, 0 wrong
trigger latency, window        56, 20 cycles     56, 20 cycles
flat skew, slow / fast         0.255 / 0.152 ns  0.255 / 0.152 ns
============================== ================= =================

Then ``signoff run --release`` at both levels in the same clone, with
nothing pending:

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out, and says so on each run. The clock report is the project's own check,
not sign-off's, and its miss stays open in the README.
