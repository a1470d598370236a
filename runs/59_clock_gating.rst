59: clock gates on the free-running register groups (release 1.2)
=================================================================

Release 1.1 drew 81.42 mW on the workload at sign-off (runs 50 and 54).
Run 56 found 1,143 registers of each station and 1,214 of the top on the
free clock, most of them loading a new value in a few of the 20 cycles of a
window, and the full-rate clock cells that drive them. This run puts the
register groups of the design plan's Dynamic power section behind clock
gates, rebuilds both levels from synthesis and signs them off. It also
mends three things that the new layouts showed at the top: a readout path
that setup repair left short once routed, the hold cells that the global
route stage's estimate of the clock wires called for, and two registers in
the middle channel whose clock arrived 0.37 ns late.

What changed
------------

- RTL (commit 0d837de). Each group loads through a ``clock_gate`` of its
  own with the test enable on scan_en. The station's port capture registers
  and the hit list's read word stay on the free clock (design review R14
  and R18). The RTL passes the 12 runs of the bench, the port checks and
  the wrap bench, and is equal to release 1.0 at the ports on the workload
  (``make compare-ref-1.0``).
- Top ECO setup margin 0.1 ns (flow/mcf_top/eco.tcl). Setup repair routes
  its buffers afresh, and a readout path (u_readout.g_buffer[3] count to
  ro_data[19], a sg13g2_nand4_1 driving 374 um) that repair brought to
  +0.03 ns on the detailed route's parasitics came out at -0.048 ns once the
  ECO had routed. With 0.1 ns it reads +0.167 ns.
- Top global route estimate from the extraction rules (flow/lib/groute.tcl,
  flow/mcf_top/route.tcl, tools/hooks/groute.tcl). The estimate from the
  layers' unit figures put the top's clock tree 0.44 ns late at the fast
  corner (run 58), and on the gated design hold repair at global route put
  2,373 delay cells in, 2,478 of the top's 3,391 ending at the combiner's
  landing registers, which the stations' rec_data drive. On the real wires
  those paths had 0.2 to 0.7 ns of hold to spare.
- Top ECO late leaves (flow/mcf_top/eco.tcl). The tree builder hung
  u_regfile.slot_ovf_landed[0] and [1], placed in the middle channel, each
  on a sg13g2_buf_1 at the end of a branch that the router made 0.34 pF
  long. They arrived at 3.108 ns at the slow corner, 0.37 ns after every
  other register of the top, and the clock report failed on the top's skew
  (0.507 / 0.293 ns). The ECO now moves such a leaf with its register
  beside the branch's driver and gives the register one leaf buffer more.
  Two first tries were left: hanging the registers on the branch without
  their leaf buffers left the fast corner at 0.188 ns (they arrived at 1.316
  ns), and moving them there without a buffer made them 0.10 ns early and
  the flat skew at the slow corner 0.309 ns.

.. code-block:: text

   eco: 2 late clock leaves moved with their registers beside their branch's driver (clkbuf_leaf_28_clock_root_clk_core2, clkbuf_leaf_27_clock_root_clk_core2)
   eco: 21 clock leaf buffers ahead of 130 registers early at both corners, top's mean arrival 2.644 ns (slow) and 1.157 ns (fast)
   eco: trim made 0 clock drivers smaller, ...

The ECO's fast-corner trim of run 54 finds nothing to do on this layout.

Power
-----

Sign-off's power on the workload, by class (scripts/power_breakdown.py on
the sign-off runs 50, 54 and 59), in mW:

================= ======= ======= ======= =======
class             station station top     top
                  1.1     1.2     1.1     1.2
================= ======= ======= ======= =======
clock tree        3.083   2.433   3.444   3.089
clock gates       0.297   0.335   0.076   0.111
registers         6.964   4.207   7.024   6.140
SRAM              5.214   5.169   0       0
logic             0.559   0.499   1.030   0.952
repair buffers    0.740   0.678   0.586   0.628
hold cells        0.176   0.147   0.414   0.275
port buffers      0.073   0.043   0.418   0.339
total             17.106  13.512  12.992  11.533
================= ======= ======= ======= =======

The block draws 4 x 13.512 + 11.533 = 65.58 mW, against 81.42 mW in release
1.1, which is 19.5% less. The target of the release was at most 69.2 mW.

What each change saved in a station, from the register groups' power
(registers and their gates) in runs 50 and 59, in mW:

============================ ======= ======= =======
group                        1.1     1.2     saved
============================ ======= ======= =======
records rec_data             0.680   0.131   0.548
sweep results                0.592   0.043   0.549
sweep slot state             0.672   0.174   0.498
sweep nodes                  0.238   0.015   0.223
sweep edge labels            0.120   0.008   0.112
sweep prev_label             0.122   0.020   0.101
sweep map fields             0.141   0.038   0.104
hit list write_data          0.451   0.224   0.227
hit list read_address        0.097   0.065   0.031
totals label stage           0.104   0.062   0.042
totals root stage            0.206   0.113   0.093
replay replay_data           0.146   0.017   0.129
all registers and gates      7.261   4.542   2.719
============================ ======= ======= =======

The rest of the station's 3.59 mW is the clock tree (0.65 mW), which
drives 1,143 fewer free registers. At the top the router's lanes saved
0.617 mW and the trigger word 0.239 mW, and its registers and gates
together 0.841 mW.

Sign-off
--------

Both levels pass with ``--record`` (runs/excerpts/59_signoff_station.txt
and 59_signoff_top.txt):

.. code-block:: text

   SIGNOFF PASS mcf_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ =============== ===============
figure                           release 1.1     release 1.2
================================ =============== ===============
station setup / hold             +0.712 / +0.069 +1.090 / +0.082
top setup / hold                 +0.939 / +0.079 +0.314 / +0.083
flat setup / hold between        +0.714 / +0.077 +0.314 / +0.088
registers
station placed cells             23,064          22,317
top placed cells                 19,389          19,283
station clock gates              176             190
top clock gates                  47              56
station hold / repair cells      442 / 4,311     358 / 4,001
top hold / repair cells          1,529 / 3,203   1,701 / 2,953
station mutants (control)        93.3% (90%)     90.0% (90%)
top mutants (control)            86.7% (100%)    90.0% (100%)
IR drop, station / top           0.09% / 0.11%   0.07% / 0.10%
================================ =============== ===============

Repair cells count the flow's rebuffer, fanout, load_slew and max_cap cells
and, at the top, the reset tree's buffers, as run 56 does.

Clock report on sign-off's parasitics:

.. code-block:: text

   mcf_station    4579 registers, insertion delay 1.786 to 1.978 ns (mean 1.869), skew 0.192 ns
   mcf_top        3261 registers, insertion delay 2.578 to 2.742 ns (mean 2.652), skew 0.165 ns
   flat          21577 registers, insertion delay 2.578 to 2.859 ns (mean 2.725), skew 0.281 ns
   offset of the top's mean arrival from the stations' at slow: -0.086 ns (target 0.300 ns)
   mcf_station    4579 registers, insertion delay 0.746 to 0.813 ns (mean 0.783), skew 0.066 ns
   mcf_top        3261 registers, insertion delay 1.107 to 1.206 ns (mean 1.168), skew 0.099 ns
   flat          21577 registers, insertion delay 1.107 to 1.229 ns (mean 1.181), skew 0.123 ns
   offset of the top's mean arrival from the stations' at fast: -0.016 ns (target 0.150 ns)

The station's own skew rose from 0.140 / 0.063 ns to 0.192 / 0.066 ns with
its 14 new gates. The flat skew at the fast corner is 0.123 ns against
0.150, without the ECO's trim. At the slow corner it is 0.281 ns, 19 ps
under its target.

Other checks
------------

- Flat timing passes in both modes at both corners: setup +0.314 ns (slow,
  func) and hold +0.088 ns between registers (fast). With the ports it
  reads -0.012 ns of hold at the fast corner, from the flat mean arrival,
  as in runs 52 and 54 (-0.032 and -0.016 ns).
- ``make compare-ref-1.0`` and ``make compare-ref``: the routed IHP
  netlists against the sky130 references of release 1.0's RTL and of the
  current RTL, 4,119 cycles, 203 trigger words, 444 readout words, 0 cycles
  differ. With one output bit of the routed top inverted
  (``COMPARE_FLIP='trig_word[5]'``) the comparison fails at that bit.
- ``make port-checks``: 12 bench runs, every station's and the top's output
  ports zero outside their valid beats, 0 failures; each of its three RTL
  mutants fails it.
- ``make sim-wrap``: 58 trigger words and 8 events with clusters that close
  only across the phi wrap, against the model and eight words worked out by
  hand; its two mutants fail it.
- ``make handoff-timing``: worst port hold -0.005 ns (trig_word[1], fast)
  on the hand-off views, which carry no common-path credit (up to 0.104 ns
  at the fast corner), against +0.026 ns in run 54. The trigger word now
  leaves a gated register, whose clock arrives earlier. Sign-off, with the
  credit, reads +0.083 ns of hold at the top. The check passes, since it
  compares the views with the constraints, and the miss is listed as open.
- ``make liberty-views``: 1892 arcs a mode and corner, largest difference
  5.8 ps. Strict antenna (0 markers), hand-off views, kit check, hit-list
  bench, scan shift through all 11 chains (0 mismatches) and four-state
  reset: pass.

Mutants
-------

The station's mutation check passes at 90.0% (bar 85%) and its control
mutants at 90% (bar 70%). Survivors on the new logic:

- 94, ``label_step`` stuck at 1 in the gated slot state block, in the logic
  of ``lo`` alone. Slot 18 follows slot 17, in which the pair being read is
  pair 18, and pair 18 reads zero counts, so the pair links give the wrap
  step no component and ``lo`` keeps its value (with a threshold of 0 the
  whole map is one cluster and column 35 has one root). A copy with that
  change matched the RTL in every cycle over 1,000 windows. Equivalent, by
  argument and that comparison.
- 105, ``wrap_step`` stuck at 1. It only opens the slot state and node gates
  in more cycles. In an empty label step every state register reloads its
  value, the node registers are read only in slot 19 after slot 18 has
  loaded them, and in slot 19 the parents of slots not taken in the window
  may differ, which slot 0 of the next window overwrites before any read.
  Equivalent, by argument, and 0 of 20,921 cycles differ over 1,000 windows.
- 30, ``member[2] && member[3]`` stuck at 1 in the resolve of wrap groups
  (not new logic). The locked bench misses it. The wrap bench
  (tests/wrap_clusters_tb.sv, ``make sim-wrap``) fails on it in 8 windows.
  Sign-off's mutation check runs the locked bench only, so it still counts
  as a survivor there.

Fresh clone
-----------

``make signoff`` in a fresh clone of f689ce1, with an empty build folder and
HOME, took 41 min 41 s and ended with exit 0. Both DEFs are byte-identical
to the layouts above, both sign-off runs passed with their record checks
(station 30 checks, top 31), and every project check passed
(runs/excerpts/59_fresh_clone.txt).

.. code-block:: text

   SIGNOFF PASS mcf_station: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: frozen, rebuilt, faults

Not done or open
----------------

- The top has 1,701 hold delay cells against 1,529 in release 1.1: 779 at
  the tree stage, on placement estimates, at the hit inputs' first
  registers and the combiner's landing registers, 666 at global route and
  265 in the ECO behind its clock edits. The estimate from the extraction
  rules took the global route stage's share from 2,373 to 666.
- The designed trunk to the four station pins (run 57) was not taken; the
  tree builder's distribution with the balance steps stays.
- The project's drive include for the own benches (tests/mcf_drive.svh)
  puts plan cycle f on the pins at the edge that the design and the model
  take as frame cycle f - 1. The wrap bench plans one cycle late to allow
  for it, and the other benches were not changed.
- The hand-off views show -0.005 ns of hold at trig_word[1] at the fast
  corner, since they cannot carry the common-path credit.
- ``signoff run --release`` was not run on these layouts.
- Sign-off's power takes the SRAMs at about half of the energy per access
  in their typical Liberty view (run 56), in both releases.
