25: station sign-off with its figures recorded
==============================================

The station was built again from synthesis to GDS on the commit of run 24's
flow, and its whole sign-off run went with ``--record``, which wrote the
station's rows of runs/signoff.csv. The run took about 16 minutes with 8 jobs.
Its verdict lines are kept in runs/excerpts/25_station_signoff.txt:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcf_station: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================== ============
figure                          sign-off
=============================== ============
setup, func, slow               +0.774 ns
hold, func, fast                +0.059 ns
setup, shift, slow              +27.442 ns
clock skew                      0.158 ns
clock latency, slow             1.617 ns
static IR drop                  0.09% (1.1 mV)
power on the workload           17.24 mW
cells placed                    23,117
DRC markers, router violations  0, 0
lines, branches covered         99.3%, 96.5%
mutants caught                  93.3%, control 90.0%
=============================== ============

The figures equal those of run 24. The LVS check treats the SRAM as a black
box, and hold into the SRAM at the fast corner rests on the kit's
fast_1p32V_m55C view, as the plan says. The top's sign-off reads this
layout's routed views.
