23: station sign-off after the loadless buffers were removed
============================================================

The station was built again from synthesis to GDS, with the clock tree stage
now removing cells that drive nothing. It took out four buffers:

.. code-block:: text

   cts: rebuffer795 drives nothing and is removed
   cts: rebuffer796 drives nothing and is removed
   cts: rebuffer861 drives nothing and is removed
   cts: rebuffer5757 drives nothing and is removed

The placement under this run is the one with setup repair and buffered scan
links in the resize stage, so the layout differs from run 22 in more than
these cells.

The whole sign-off run took 16 minutes with 8 jobs (DRC 931 s) and ended in
SIGNOFF FAIL, with 26 checks passed and three failed. structure now passes.
The three that fail do not depend on the layout:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 182 s
           fail sync/rst_core_n: the design's JSON says "sync": true, but rst_core_n resets registers only asynchronously
   FAIL  gatesim      0 of 24 items passed, 333 s
           fail synth/test=workload: fails from seed2: %Error: top_combiner.v:611: Assertion failed in mcf_tb.dut.u_combiner: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mcf_station: run once with --record, and commit it

In gatesim only the second random start fails, in every run and on both
netlists, at 5 ns. The start from all ones and the other two random starts
pass, for example on the routed netlist:

.. code-block:: text

   run.test=workload.ones.log:  BENCH PASS
   run.test=workload.seed1.log: BENCH PASS
   run.test=workload.seed2.log: [5000] %Error: top_combiner.v:611: Assertion failed in mcf_tb.dut.u_combiner: 'assert' failed.
   run.test=workload.seed3.log: BENCH PASS

=============================== ========== ==========
figure                          run 22     run 23
=============================== ========== ==========
checks passed                   25         26
setup, func, slow               +0.804 ns  +0.774 ns
hold, func, fast                +0.058 ns  +0.059 ns
hold, shift, fast               +0.058 ns  +0.059 ns
clock skew                      0.176 ns   0.158 ns
port skew                       0.104 ns   0.092 ns
static IR drop                  0.09%      0.09%
power on the workload           17.24 mW   17.24 mW
cell area                       464,198    464,018
                                um2        um2
router violations, DRC markers  0          0
=============================== ========== ==========

Density rules were not run, and the SRAM is a black box in DRC and LVS. The
fast corner uses the SRAM's -55 C view.
