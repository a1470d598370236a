60: the top's hold cells at their cause
=======================================

Run 59 left 1,701 hold cells at the top against 1,529 in release 1.1: 779
put in at the tree stage, 666 at global route and 265 in the ECO. Run 58
had found that the global route stage's estimate of the clock wires was
0.44 ns late at the fast corner, and run 59 mended that stage alone. This
run reads the tree stage's hold paths by cause on run 59's placement and
mends what the flow gets wrong there. The station is not changed, and its
routed layout is byte for byte run 59's.

Tree stage by cause
-------------------

Endpoints under the stage's 0.05 ns margin at the fast corner before its
hold repair, from run 59's placement (report_checks on the stage's own
estimate, in a scratch copy of the stage script):

=================================== ================ ================
endpoints, worst slack in ns        layers' unit RC  extraction rules
=================================== ================ ================
hit inputs to u_input (hit_data,    238, -0.08       205, -0.06
l1a_bx, hit_valid)
station rec_data to the combiner's  361, -0.01       85, +0.02
landing registers
apb_pwdata to the bridge            25, -0.02        25, +0.02
scan_en to scan enables             16, -0.09        8, -0.05
output ports and others             4                20, +0.04
all                                 644              343
hold cells the repair put in        770              417 (340 with
                                                     ends under the
                                                     margin alone)
=================================== ================ ================

Causes:

- The combiner's landing registers. The stations' timing views come from
  extracted wires, the top's tree from the stage's estimate. On the layers'
  unit values the top's registers read 0.215 ns after the stations' mean
  at both corners before the balance, and 0.145 ns on the estimate from the
  extraction rules. The balance then ended at -0.086 / +0.086 ns (slow /
  fast) on the unit values and at -0.066 / +0.056 ns on the rules, and at
  the fast corner every path from a station's rec_data to a landing
  register took that offset as hold. On the routed wires of run 59 these
  paths had 0.2 to 0.7 ns of hold to spare. Most of the cells were
  padding for the estimate.
- The repair also pads endpoints that meet the margin. On the rules'
  estimate it put 417 cells on 343 endpoints, and 340 when it was told to
  pad only the endpoints under the margin. The margin itself is the stage's
  0.05 ns, unchanged.
- The hit inputs. Their minimum input delay is 0 ns from the mean arrival
  (constraints/mcf_top.func.sdc). The derates take 5% of the whole
  clock path on each side, with no common-path credit at a port, about
  0.12 ns at 1.2 ns of insertion delay, and the hold uncertainty is
  0.05 ns. A hit input's first register thus needs about one delay cell
  even where it arrives with the reference register. No constraint or
  budget is changed here, so these stay: 205 endpoints, about 250 cells.

What changed
------------

- The tree stage estimates wires from the extraction rules, as global route
  has since run 59 (flow/lib/cts.tcl, a level's ``estimate_from_rules`` in
  flow/mcf_top/setup.tcl, tools/hooks/estimate.tcl).
- Every hold repair of the top (tree stage, global route, ECO) pads only
  the endpoints under its margin (``hold_missed_only``, tools/hooks/hold.tcl).
  The margins are unchanged: 0.05 ns at the tree stage and global route,
  0.03 ns in the ECO.
- The ECO's buffer ahead of an early leaf takes the master of the leaf's
  driver (flow/mcf_top/eco.tcl). With the sg13g2_buf_2 of run 59 two leaves
  of eight registers that a sg13g2_buf_8 had driven read 207 ps of clock
  slew at the typical corner, and sign-off's clocks check failed on 16 pins
  (limit 150 ps). With the leaf driver's size it passes.

Figures
-------

Hold cells by stage:

=============== ========== ========== ========== ==========
stage           run 54     run 59     run 60     run 61
                (rel. 1.1)
=============== ========== ========== ========== ==========
tree stage      367        779        340        see run 61
global route    987        666        52
ECO             175        265        0
top in all      1,529      1,701      392        293
=============== ========== ========== ========== ==========

At global route 179 endpoints were under the margin and the repair put 50
cells in. Before the ECO, 0.047 ns of hold was missing at the fast corner,
all at landing registers. The ECO's balance put two stages ahead of the
station pins, the top's offset fell from +0.123 to +0.034 ns at the fast
corner on the extracted wires, and its hold repair then found nothing to
do. The flow read +0.585 ns of setup and +0.036 ns of hold after the ECO.

Sign-off's slack, electrical, clocks and power checks (``--only``, not a
sign-off) on the routed top: setup +0.754 ns, hold +0.031 ns (hit_data[8]
at the fast corner), clocks pass, top cells 11.667 mW against 11.533 mW in
run 59. The top's clock tree took 0.26 mW more (263 full-rate clock cells
against 219, with 31 leaf buffers from the ECO) and the hold cells 0.14 mW
less.

The clock report on sign-off's parasitics failed:

.. code-block:: text

   u_station0     4579 registers, insertion delay 2.536 to 2.728 ns (mean 2.619), skew 0.192 ns
   u_station1     4579 registers, insertion delay 2.505 to 2.697 ns (mean 2.588), skew 0.192 ns
   u_station2     4579 registers, insertion delay 2.649 to 2.841 ns (mean 2.732), skew 0.192 ns
   u_station3     4579 registers, insertion delay 2.629 to 2.821 ns (mean 2.712), skew 0.192 ns
   flat          21577 registers, insertion delay 2.505 to 2.841 ns (mean 2.653), skew 0.336 ns
   MISS clk_core skew 0.336 ns flat at slow is over the target of 0.300 ns
   MISS clk_core skew 0.166 ns flat at fast is over the target of 0.150 ns

On the new estimate the tree builder hung the station pins differently, and
stations 2 and 3 arrived 0.13 ns after stations 0 and 1 at the slow corner
(0.10 ns at the fast one). The stations' clock distribution left to the
tree builder moves with any change to the tree stage. Run 61 gives it a
designed trunk, and this layout was not signed off.

Not done
--------

- The station's hold repair is unchanged (358 cells in run 59, against 442
  in release 1.1).
- The hit inputs' cells stay, since only the port budget or the derates
  would remove them.
- No full sign-off run of this layout. One was started and stopped when the
  station's GDS, rebuilt with the same layout, had not been signed off yet,
  so that sign-off read the station's cells flat in the top's DRC and LVS.
