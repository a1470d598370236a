55: release 1.1 from a fresh clone, with the clock trim
=======================================================

A fresh clone of commit d3d30c4, with an empty build folder and an empty
HOME, ran ``make signoff``. It took 2,463 s (41 minutes) and ended with exit
code 0: both levels signed off and every project check passed, the clock
report included.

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
   CLOCK REPORT PASSED (each level and flat, at slow and fast)

The record check of both levels compared their figures with
runs/signoff.csv (station of run 50, top of run 54) and passed. Both routed
DEFs are the same, byte for byte, as those of runs 50 and 54.

The figures of the fresh clone against the README:

============================== ================= =================
figure                         README            fresh clone
============================== ================= =================
station setup / hold           +0.712 / +0.069   +0.712 / +0.069
top setup / hold               +0.939 / +0.079   +0.939 / +0.079
station / top power            17.11 / 81.42 mW  17.11 / 81.42 mW
placed cells, station / top    23,064 / 19,389   23,064 / 19,389
station / top IR drop          0.09% / 0.11%     0.09% / 0.11%
flat setup / hold, registers   +0.714 / +0.077   +0.714 / +0.077
station skew, slow / fast      0.140 / 0.063 ns  0.140 / 0.063 ns
top skew, slow / fast          0.228 / 0.081 ns  0.228 / 0.081 ns
flat skew, slow / fast         0.259 / 0.145 ns  0.259 / 0.145 ns
offset, slow / fast            +0.081 / -0.077   +0.081 / -0.077
clk_core port, slow            25.8 um, 0.019 pF 25.8 um, 0.019 pF
pclk port, slow                16.1 um, 0.017 pF 16.1 um, 0.017 pF
timing views, largest          5.6 ps            5.6 ps
reference comparison           4,119 cycles, 0   4,119 cycles, 0
                               differ            differ
scan shift, station / top      4,661 / 27,256    4,661 / 27,256
                               bits, 0 wrong     bits, 0 wrong
trigger latency, window        56, 20 cycles     56, 20 cycles
============================== ================= =================

Then ``signoff run --release`` at both levels in the same clone, each with
its own output folder and nothing pending:

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out, and says so on each run (note: the kit's extra rules were not run).
The same clone's commit passed ``.ci/run``, 8 of 8, in 510 s with an empty
HOME (commit 6156a4d, whose flow and design are d3d30c4's).
