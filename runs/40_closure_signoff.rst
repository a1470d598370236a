40: both levels signed off after the closure fixes
=================================================

Both levels were rebuilt from synthesis with the fixes of this closure and
passed the whole sign-off run with ``--record``:

- the flow's extraction as sign-off's, by corner, and the ECO at both levels
  reading it with margins of 0.03 ns (run 32, design plan, Flow and sign-off
  extraction);
- the register file's read stage, with the response registers fixed beside
  the bridge (design plan, APB bridge and register file);
- the top's clock gates beside their registers and a buffer ahead of each
  station's clock pin (design plan, Clock distribution).

.. code-block:: text

   SIGNOFF PASS mcf_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The same layouts then passed ``signoff run --release`` at both levels, with
the record check comparing their figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults

============================ =============== =============== =============== ===============
figure                       station run 26  station run 40  top run 31      top run 40
============================ =============== =============== =============== ===============
setup slack, slow            +0.774 ns       +0.975 ns       +0.573 ns       +0.911 ns
hold slack, fast             +0.059 ns       +0.053 ns       +0.065 ns       +0.034 ns
ECO setup margin             none            0.03 ns         1.0 ns          0.03 ns
ECO hold margin              none            0.03 ns         0.02 ns         0.03 ns
placed cells                 23,117          22,893          19,201          18,711
cell area                    464,018 um2     461,819 um2     373,003 um2     367,920 um2
power on the workload        17.24 mW        17.23 mW        81.2 mW         81.33 mW
hold cells                   229             428             1,323           754
============================ =============== =============== =============== ===============

The top's worst setup path at sign-off now runs in the combiner
(u_combiner.landed_valid[2] to u_combiner.candidate[100], +0.911 ns), then in
the readout merge (+1.141 ns); the register file's read leaves +1.669 ns,
against +0.573 ns in run 31. At both levels the ECO stage found every
endpoint within its margins on the routed database and changed nothing
(``eco: setup repair 0, hold repair 0``), so the margins held without a
repair. The top's worst hold, +0.034 ns at the fast corner, is at an input
port (the flow read +0.033 ns).

Flow against sign-off on these layouts (scripts/slack_correlation.py, 100
worst endpoints a check and corner, flow minus sign-off):

.. code-block:: text

   level        check  corner  largest  median  most optimistic
   mcf_station  setup  slow    -0.081   -0.057  +0.003
   mcf_station  hold   slow    -0.008   -0.002  +0.004
   mcf_station  setup  fast    -0.023   -0.000  +0.005
   mcf_station  hold   fast    -0.003   -0.001  +0.001
   mcf_top      setup  slow    -0.166   -0.098  -0.041
   mcf_top      hold   slow    -0.027   -0.019  +0.014
   mcf_top      setup  fast    -0.073   -0.008  -0.003
   mcf_top      hold   fast    -0.007   -0.005  -0.000

Project checks on these layouts (make verify and make antenna-strict):

- clock report, on sign-off's parasitics, against the plan's targets of
  0.30 ns (slow) and 0.15 ns (fast):

  ============ ============ ============ ============ ============
  corner       station skew top skew     flat skew    top offset
  ============ ============ ============ ============ ============
  slow         0.177 ns     0.168 ns     0.273 ns     -0.079 ns
  fast         0.093 ns     0.111 ns     0.142 ns     -0.026 ns
  ============ ============ ============ ============ ============

  Insertion delay at the registers, flat: 2.299 to 2.572 ns at the slow
  corner and 0.945 to 1.087 ns at the fast corner. All six reports pass.
- flat timing of the top and four partitions on sign-off's parasitics:
  setup +0.911 ns at the slow corner in func (+1.608 ns in shift), hold
  +0.041 ns at the fast corner with the ports and +0.087 ns between
  registers; pass in both modes at both corners.
- scan shift through all chains, four-state reset and the reference
  comparison (4,119 cycles, 203 trigger words, 444 readout words, 0 cycles
  differ) pass.

The verdict lines and figures are in runs/excerpts/40_signoff.txt.
