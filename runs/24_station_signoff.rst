24: station sign-off with the reset description and the assertions fixed
=========================================================================

The station was built again on the synthesis that followed two changes
outside the layout: the design description now calls rst_core_n
asynchronous, and the top's assertions that a random start could trip
before the first reset are gone. The routed DEF and netlist came out the same
as in run 23.

The whole sign-off run took 15 minutes with 8 jobs (DRC 874 s). It ended in
SIGNOFF FAIL with 28 checks passed. rtl and gatesim now pass, all 24 gatesim
runs included, and the only failure is the missing row of recorded figures:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  drc          3 of 3 items passed, 874 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mcf_station: run once with --record, and commit it

=============================== ============ ============
figure                          flow         sign-off
=============================== ============ ============
setup, func, slow               +1.070 ns    +0.774 ns
setup, func, typical            +2.271 ns    +2.273 ns
setup, func, fast               +2.762 ns    +2.828 ns
hold, func, slow                +0.241 ns    +0.226 ns
hold, func, typical             +0.135 ns    +0.125 ns
hold, func, fast                +0.072 ns    +0.059 ns
setup, shift, slow              n/a          +27.442 ns
hold, shift, fast               n/a          +0.059 ns
clock skew                      n/a          0.158 ns
port skew                       n/a          0.092 ns
clock latency, slow             n/a          1.617 ns
static IR drop                  n/a          0.09% (1.1 mV)
power on the workload           n/a          17.24 mW
router violations, DRC markers  0            0
antenna violations              0            0
=============================== ============ ============

The worst setup path on extracted wires is the label loop in the sweep
(u_sweep.parent[36] to u_sweep.parent[47]), and the worst hold path is the
win_start input register.

After this run the routing and finish stages were changed to write their
databases before extraction and to pass the extraction to the timer by SPEF.
The DEF and netlist that they wrote were the same as those signed off here,
and the GDS differed only in its time stamps.

Density rules were not run, and the SRAM is a black box in DRC and LVS. The
fast corner uses the SRAM's -55 C view. The IR drop was taken with every
TopMetal1 pin shape as an ideal supply, so the chip's TopMetal2 grid is not
part of the figure.
