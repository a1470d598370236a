43: a finer balance step ahead of the station clock pins
=======================================================

Run 42's flat clock skew missed the plan's targets by 1 and 2 ps, because
one balance buffer (sg13g2_buf_2) moved the top's registers 0.23 ns against
the stations' mean (run 42). The top's clock script now takes
sg13g2_buf_8, and the tree step stopped after two of them:

.. code-block:: text

   cts: top registers +0.231 ns from the stations' mean arrival, 0 buffers ahead of each station
   cts: top registers +0.122 ns from the stations' mean arrival, 1 buffers ahead of each station
   cts: top registers +0.018 ns from the stations' mean arrival, 2 buffers ahead of each station

Only the top was rebuilt, from the tree step on. The project's clock report
on sign-off's parasitics then passed at both levels and flat:

============ ============ ============ ============ ============
corner       top skew     flat skew    top offset   run 42 flat
============ ============ ============ ============ ============
slow         0.184 ns     0.208 ns     +0.033 ns    0.301 ns
fast         0.073 ns     0.129 ns     -0.031 ns    0.152 ns
============ ============ ============ ============ ============

Sign-off of the top failed on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 72 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer7083/X 328.4 fF (at most 300)
   SIGNOFF FAIL mcf_top (not signed off): 29 passed; failed: electrical

rebuffer7083 is a sg13g2_buf_1 that setup repair put at x = 1905 um in the
middle channel, driving one landing register of the accept (u_accept.
landed_bx[8]) at x = 2762 um in the east strip. The flow's own extraction
of the routed net reads 0.36 pF, so the flow saw the miss too, but no stage
after global routing repaired capacitance or slew. Every other figure
passed: setup +1.254 ns (slow), hold +0.069 ns (fast), 18,705 placed cells,
369,007 um2, IR drop 0.094%.

Fix: the ECO stage (flow/lib/eco.tcl) counts slew, capacitance and fanout
violations on the extracted wires and, where there is one, runs
repair_design 10% under the limits before the timing repair, and routes the
changed nets again (run 44).
