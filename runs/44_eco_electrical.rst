44: electrical repair in the ECO stage, both levels signed off
=============================================================

The ECO stage now repairs slew, capacitance and fanout on the extracted
routed wires when a limit is broken (run 43). On the top it found the
buffer of run 43 and one more pin:

.. code-block:: text

   eco: setup repair 0, hold repair 0, 2 slew, capacitance and fanout violations
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   eco: 0 router violations, 0 antenna violations
   eco: 0 slew, 0 capacitance and 0 fanout violations on the extracted wires

The station's ECO found none and changed nothing, and its routed DEF is the
same as in runs 40 and 42 but for the TopMetal1 track lines. Its GDS was
written again, so it was signed off again before the top, whose LVS check
reads the station's sign-off. Both levels then passed with ``--record``:

.. code-block:: text

   SIGNOFF PASS mcf_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================== ============= ============= =============
figure               top run 40    top run 42    top run 44
==================== ============= ============= =============
setup slack, slow    +0.911 ns     +1.061 ns     +1.258 ns
hold slack, fast     +0.034 ns     +0.044 ns     +0.068 ns
placed cells         18,711        18,708        18,706
cell area            367,920 um2   366,672 um2   369,022 um2
hold cells           754           n/a           844
power                81.33 mW      81.42 mW      81.48 mW
IR drop              0.076%        0.072%        0.094%
==================== ============= ============= =============

The station's figures are run 40's: setup +0.975 ns, hold +0.053 ns, 22,893
placed cells, 461,819 um2, 17.23 mW, IR drop 0.117%.

The top's worst setup check at the slow corner is now the recovery of the
core-in-reset flag's second synchronizer stage from rst_n (+1.258 ns), and
the worst between registers runs in the readout merge
(u_readout.g_buffer[3].u_buffer.count[1] to u_readout.ro_data[29],
+1.416 ns). The worst hold is at an input port (apb_pwdata[31] to
u_bridge.write_data[31], +0.068 ns at the fast corner). The register file's
32 read_data registers have no delay cell on their D inputs.

Project checks on these layouts:

- clock report, on sign-off's parasitics, against the plan's targets of
  0.30 ns (slow) and 0.15 ns (fast), all six reports pass:

  ============ ============ ============ ============ ============
  corner       station skew top skew     flat skew    top offset
  ============ ============ ============ ============ ============
  slow         0.177 ns     0.183 ns     0.208 ns     +0.033 ns
  fast         0.093 ns     0.073 ns     0.129 ns     -0.031 ns
  ============ ============ ============ ============ ============

  Insertion delay at the registers, flat: 2.761 to 2.969 ns at the slow
  corner and 1.124 to 1.253 ns at the fast corner.
- flat timing: setup +0.975 ns at the slow corner in func (+1.288 ns with
  the ports in shift), hold +0.068 ns at the fast corner with the ports and
  +0.106 ns between registers; pass in both modes at both corners.
- strict antenna check, hand-off views and their port timing (947 port
  paths at each mode and corner, within 0.1 ps before common-path credit),
  hit-list bench, kit check, scan shift (4,661 and 27,256 bits, 0
  mismatches), four-state reset (0 unknown) and the reference comparison
  (4,119 cycles, 0 differ): pass.
- flow against sign-off (scripts/slack_correlation.py, 100 worst endpoints
  a check and corner, flow minus sign-off):

  .. code-block:: text

     level        check  corner  largest  median  most optimistic
     mcf_station  setup  slow    -0.081   -0.057  +0.003
     mcf_station  hold   slow    -0.008   -0.002  +0.004
     mcf_station  setup  fast    -0.023   -0.000  +0.005
     mcf_station  hold   fast    -0.003   -0.001  +0.001
     mcf_top      setup  slow    -0.181   -0.099  +0.021
     mcf_top      hold   slow    -0.063   -0.033  +0.013
     mcf_top      setup  fast    -0.033   +0.011  +0.015
     mcf_top      hold   fast    -0.028   -0.016  -0.010

  The flow reads at most 21 ps more slack than sign-off, inside the ECO's
  margins of 0.03 ns.

Weakness found
--------------

The top's insertion delay is about 0.4 ns longer than in run 40 (top
registers' mean 2.884 ns at the slow corner, against 2.378 ns). The tree
builder put its root buffer at (366.24, 1092.42) um, at the middle
channel's west end, instead of beside the clk_core pin, where runs 40 and 41
had it. That leaves about 1 mm of wire, 0.20 pF by the flow's extraction, on
the clk_core input, driven by the chip's clock driver. On run 42's placement
a script that moves the root buffer beside the pin after the tree was tried
at the tree step alone: it took 0.1 ns off the latest register's arrival and
then needed a third balance buffer. It was not taken into the flow, and the
integration notes give the pin's load and the insertion delay as measured.
Skew, offset, setup and hold all pass with more margin than in run 40.
