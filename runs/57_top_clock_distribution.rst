57: a trunk of its own for the stations' clock pins
===================================================

In release 1.1 the tree builder hangs stations 2 and 3 on one sg13g2_buf_16
net of 1,516 um in the west strip and stations 0 and 1 on a sg13g2_buf_1
with 57 um. The pins then arrive 16 ps apart at the fast corner and 20 ps
the other way at the slow one, and the flat skew at the fast corner met its
target by 5 ps only through the ECO's trim of 19 clock drivers (run 54). This
run gives the four station clock pins a trunk of their own and chooses the
balance against both corners from the stations' timing views.

Design
------

The top's clock script (flow/mcf_top/clock.tcl) now does this behind the
tree:

- The tree is built as before, with the station pins on it, so that the
  top's own tree is the one of release 1.1. The station pins are then taken
  off it, with the four tree cells that drove them alone.
- A trunk from the clk_core root buffer drives the pins. A sg13g2_buf_16
  midway between the pins of stations 0 and 1 drives that pair, another
  midway between stations 2 and 3 drives the other pair, and a third midway
  between those two drives both. Every position comes from the root net and
  the stations' clock pins in the database. The drivers stand in one column
  of the west strip 2 um clear of the partition halo and are fixed there, so
  that legalization cannot move them off the middle.
- Equal sg13g2_buf_8 stages then go ahead of the trunk, or ahead of the top's
  tree, one at a time. Each step tries both sides and keeps the one that
  lowers the larger flat skew over its target, or keeps that and lowers the
  larger offset over its target. On routed wires the ECO calls the same
  balance, timed on the extracted wires.
- The trunk and the stages are kept by dont_touch, so repair and the ECO's
  trim leave them alone. They are named balance_*, which the cell breakdown
  counts as clock tree.

The figures of the balance are the ones that the stations' timing views
give. A station's registers are taken to arrive at its clock pin plus the
middle of the view's smallest and largest clock tree paths, and its latest
register at the pin plus the largest path.

.. code-block:: text

   trunk: 4 tree cells that drove only station pins removed
   trunk: 4 station clock pins behind 2 levels of sg13g2_buf_16 from clock_root_clk_core1
   balance: top registers +0.635 ns (slow) and +0.279 ns (fast) from the stations' mean arrival, flat skew 0.143 and 0.110 ns, station pins within 0.000 and 0.000 ns, no stages
   ...
   balance: top registers +0.051 ns (slow) and +0.021 ns (fast) from the stations' mean arrival, flat skew 0.147 and 0.110 ns, station pins within 0.000 and 0.000 ns, 6 stages ahead of the stations and 0 ahead of the top's tree

The balance follows the views. On a scratch copy of the views whose clock
tree paths were made 0.30 ns later at the slow corner and 0.14 ns at the
fast one, as clock gates in the station would do, it put three stages ahead
of the top's tree. With the paths 0.25 and 0.11 ns earlier it put three
ahead of the stations. Both tests ran on the variant "apart" below.

Runs
----

All runs are scratch runs from run 54's placement (7_place), with the routed
station's views of run 50, at 4 threads. The figures are the flow's own:
placement estimates at the tree stage, global-route estimates at global
route, and the flow's extraction by corner after detailed routing. Arrivals
are late arrivals without derates, as the clock report reads them. The flat
skew here is conservative: a station's earliest register is taken at its
pin plus the view's smallest clock tree path. The project's clock report on
sign-off's parasitics was not run.

=================== ====================================================
run                 what differs from release 1.1
=================== ====================================================
release             none (the flow rerun, same hold cell counts as run 54)
kept tree           this script: tree as before, trunk, balance
apart               station pins off the net while the tree is built,
                    the tree built for the top's registers alone
apart, estimate     apart, and the global route stage estimating from
                    the extraction rules (run 58)
kept, estimate      kept tree, and the same estimate
=================== ====================================================

Station clock pins, spread of the four arrivals in ps, slow / fast:

=================== ============== ============== ==============
run                 tree stage     global route   extracted
=================== ============== ============== ==============
release             36 / 23        56 / 50        24 / 15
kept tree           0.4 / 0.3      21 / 20        33 / 28
apart, estimate     0.4 / 0.3      17 / 20        12 / 11
kept, estimate      0.4 / 0.3      32 / 33        20 / 18
=================== ============== ============== ==============

Top's registers on the extracted wires before the ECO, ns:

=================== ============= ============= =============== =============
run                 top skew      top mean      offset          flat skew
                    slow / fast   slow / fast   slow / fast     slow / fast
=================== ============= ============= =============== =============
release             0.241 / 0.108 2.822 / 1.200 +0.234 / -0.005 0.461 / 0.134
kept tree           0.358 / 0.155 2.813 / 1.191 +0.201 / -0.003 0.488 / 0.163
apart, estimate     0.307 / 0.178 2.291 / 1.029 +0.253 / +0.085 0.548 / 0.262
kept, estimate      0.288 / 0.154 2.787 / 1.179 +0.188 / -0.004 0.427 / 0.154
=================== ============= ============= =============== =============

At the tree stage the kept tree reads a top skew of 0.148 and 0.113 ns, an
offset of +0.070 and +0.033 ns and a flat skew of 0.237 and 0.141 ns, all
within the targets. The trunk is matched there to under a picosecond.

On the routed wires it is not. In every trial the southern pair arrives
later, by 10 to 33 ps, so the global and detailed routes of the two halves
of the trunk differ in the west strip, where the input bus and the lanes
crowd the vertical layers. The trunk's nets carry no rule of their own. And
the top's own tree comes out with more skew than in the release in every
trial (0.288 to 0.358 ns at the slow corner against 0.241), including the
kept tree, whose tree stage is the release's. The release's own rerun
matches run 54 at this point, so the difference arises between the tree
stage and detailed routing; we did not find where.

ECO and the trim
----------------

The ECO ran on each routed trial. Its balance reads the offsets and the
flat skew on the extracted wires:

=================== ============ =============== ============== ============
run                 leaf buffers offset after    flat skew      trim
                                 slow / fast     slow / fast
=================== ============ =============== ============== ============
release (run 54)    21           +0.081 / -0.077 0.259 / 0.145  19 drivers
                                 (clock report)  (clock report)
kept tree           118          +0.225 / +0.004 0.321 / 0.125  none
kept, estimate      99           +0.204 / -0.001 0.255 / 0.108  none
apart, estimate     179          +0.008 / -0.026 0.393 / 0.161  none
=================== ============ =============== ============== ============

The flat skew of the trials is the balance's own figure (the station's
latest register from the view, the top's earliest register), not the clock
report's. In the two trials with the kept tree the trim found the flat skew
at the fast corner under its goal of 0.14 ns (0.118 and 0.112 ns) and made
no driver smaller, so with and without the trim give the same layout there.
The slow corner, however, reads 0.321 ns in the trial of the committed
script, over its target.

Findings
--------

- The design does what it sets out to at the tree stage: four matched pins,
  and a balance that follows the views in both directions.
- It is not yet an improvement on routed wires. The top's own tree skew at
  the slow corner rose in every trial, and the trunk's halves routed 10 to
  33 ps apart.
- Building the tree without the stations (apart) lowered the top's
  insertion delay by 0.5 ns at the slow corner, but its routed skew was
  0.307 and 0.178 ns and the ECO then put 179 leaf buffers in.

The script was not taken into the flow. Release 1.2 (run 59) keeps the
tree builder's distribution to the station pins with the balance steps of
release 1.1, and the trial's script is not committed.

Not done
--------

- No sign-off, clock report or flat timing on any of these layouts.
- A rule of its own for the trunk's nets (wider wires, fixed layers) and a
  route of the trunk before the signal nets were not tried.
- Why the top's own tree skew grows between the tree stage and the
  extraction in these trials, against the release, was not found.
- The typical corner was not looked at.
