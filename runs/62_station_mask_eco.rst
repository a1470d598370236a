62: the station mask, by ECO on release 1.2's routed top (release 1.3)
======================================================================

Release 1.3 adds one late change to release 1.2: the register STATION_MASK
(0x014), which takes stations whose chambers are off out of the cluster
match (interface note, Station mask). It was made as a change that arrives
after sign-off is made, by a scripted ECO on the routed database. The
stations and the frozen design's RTL, scripts and database are release
1.2's.

The change
----------

The RTL and bench change is eco/station_mask.patch, which make applies to a
copy of the sources in build/eco/src (``make eco-sources``). Its diff against
release 1.2, by file and purpose:

============================ ==== ====== ==================================================
file                         in   out    purpose (lines added and taken out)
============================ ==== ====== ==================================================
rtl/top_regfile.v            22   5      STATION_MASK, its range check (request_legal[3]),
                                         its write and its read beside the response stage
rtl/top_combiner.v           16   1      the copy taken once a window at slot 4, and the
                                         landing registers' valid flags cleared by it
rtl/mcf_top.v                4    1      the four mask bits from the register file to the
                                         combiner
tb/mcf_model.sv              105  8      the register, the mask point (edge n + 46), a
                                         masked station's records left out of the word, and
                                         either word accepted for a window whose mask point
                                         a write was in flight over, with one switch only
tb/mcf_model_check.sv        53   0      four windows worked out by hand with masks
tb/mcf_tb.sv                 268  15     0x014 moved from the unmapped list to the register
                                         list (0x038 takes its place), STATION_MASK in
                                         ``registers``, masked traffic at the end of
                                         ``clusters``, and five runs of its own
tests/compare_ref_tb.sv      74   6      +mask=N: STATION_MASK written and read back in
                                         both designs before the workload
============================ ==== ====== ==================================================

Every run and check of release 1.2's bench stays. The five new runs
(``mask_each``, ``mask_many``, ``mask_change``, ``mask_core_reset``,
``mask_bridge_reset``) stand in the top's sign-off configuration as an extra
bench, since the main bench already holds the twelve runs that sign-off
allows. The main bench's ``clusters`` run ends with 28 windows of masked
traffic and eight mask writes, so that the bench that gatesim and a
release's mutants read also sees the mask.

The ECO
-------

``make eco-top`` runs it from the frozen top's routed database
(build/pnr/mcf_top/final.odb, the same DEF as release 1.2's commit builds,
``make check-start``):

1. The changed RTL is synthesized with the top's own settings.
2. scripts/eco_changed.py simulates the input of every register in both
   syntheses on the same 262,144 vectors, cut at registers, ports and
   partition pins by name, with inputs biased towards 0 or 1 so that wide
   decodes are reached. It found 9 registers with a new next-state function
   (u_regfile.read_data[3:0], u_regfile.error, u_combiner.landed_valid[3:0])
   and 9 new registers (u_regfile.station_mask[3:0], request_legal[3],
   u_combiner.window_mask[3:0]). The simulation finds changes and proves
   nothing; sign-off's equivalence proves the result.
3. scripts/eco_cones.py copies their input logic from the new synthesis,
   cut at the same points, into a patch: 100 gates and ties, 77 cut points.
4. eco/eco.tcl and eco/edit.tcl apply it in one session: the fill comes
   out, the new registers take their scan twins, the gates and registers
   are placed (a new bit of an existing register beside its bits, other new
   registers beside the start registers that they feed, gates at the mean
   of their connections and out of the partitions), legalized with every
   start cell held, and hooked to the clock, reset and scan enable of the
   nearest start registers that share them. Each new register goes into the
   chain ahead of the nearest start register on the same clock, and the
   chain report gets the new lengths. The touched nets are routed, the whole
   top is extracted, slew, capacitance, setup and hold are repaired on new
   and touched nets alone, and those are routed again.
5. The flow's own finish stage places fill, extracts and writes the views.

Figures of the frozen check (sign-off, run 62):

=================== =====
figure              value
=================== =====
cells_added         165
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       1,147
=================== =====

The DEF holds 170 new cells: 100 gates from the synthesis, 9 registers, 6
clock leaf buffers, 50 repair buffers and 5 antenna diodes, which the frozen
check does not count. 267 nets were touched by the edit and the repair, and
sign-off counts 1,147 nets whose wires differ from the start's: the detailed router moved the wires of neighbouring nets
where the new wires needed their tracks. Five start cells
(rebuffer1169, rebuffer1173, rebuffer4160, rebuffer5325, rebuffer6957),
which drove only the old inputs of read_data[3:0] and error, are left in
place without a load, since no start cell is removed.

.. image:: ../doc/images/mcf_top_eco_cells.png

The picture shows the new cells alone, with the wires of the nets that the
ECO touched, over the top's outline. Most new cells stand in the east strip
beside the register file's response registers and the combiner's landing
registers. The gates of the range check and of the read decode stand at the
west end of the channels, between the bridge and the register file's
request copies and the east strip.

Clock leaves
------------

Most clock leaves of the top already drive the fanout limit of 8 sinks, so
the new registers take six new leaf buffers (sg13g2_buf_4) on existing
branches. In the first layout each new leaf was a copy of the full leaf's
own buffer placed at its registers, and the branch that fed the top's latest
registers (clknet_11_21) grew from 0.069 to 0.099 pF. Its sg13g2_buf_4 leaf
became 32 ps later at the fast corner, and the flat skew read 0.173 ns there
against the target of 0.150 ns (clock report on that layout's sign-off
parasitics). The edit now puts a small buffer beside the full leaf's buffer,
on the branch whose leaves arrive earliest among the full leaves within
twice the nearest one's distance.

Timing
------

Worst paths through the new cells on sign-off's parasitics (``make
eco-paths``):

================ ======================================== ========================================== =========
check            from                                     to                                         slack
================ ======================================== ========================================== =========
setup, slow      u_regfile.request_address[6]             u_regfile.station_mask[0] (write decode)   +1.071 ns
hold, fast       u_regfile.request_legal[3]               u_regfile.request_legal[1] (scan input)    +0.150 ns
================ ======================================== ========================================== =========

The top's worst setup path (sign-off, +1.053 ns) now runs through the new
decode of STATION_MASK, from request_address in the west strip to the east
strip, in one cycle. Release 1.2's worst top path had +1.595 ns.

The repair first ran on the estimates of the first route. On that layout
one long new net was 10 ps over the slew limit at sign-off's slow corner
(eco__18737_, 2.517 ns against 2.507 ns), and one round of electrical
repair alone then cost setup (-0.099 ns on the flow's extraction). The ECO
now repairs again on the extracted wires of each route, electrical with a
20% margin and setup and hold as before, until all three are met: on this
layout three rounds, ending at +0.873 ns of setup and +0.043 ns of hold on
the flow's extraction.

Sign-off and checks
-------------------

========================================== ============================= =============================
figure                                     release 1.2 (run 61)          release 1.3 (run 62)
========================================== ============================= =============================
top verdict                                SIGNOFF PASS, 30 checks       SIGNOFF OPEN, 31 passed,
                                                                         levels open
station verdict                            SIGNOFF PASS, 30 checks       SIGNOFF OPEN, 30 passed,
                                                                         frozen open (tool)
top setup slow / hold fast                 +1.595 / +0.040 ns            +1.053 / +0.036 ns
flat setup / hold                          +1.088 / +0.033 ns            +1.050 / +0.031 ns
skew top, slow / fast                      0.124 / 0.088 ns              0.140 / 0.100 ns
skew flat, slow / fast                     0.272 / 0.118 ns              0.282 / 0.129 ns
offset, slow / fast                        -0.102 / +0.042 ns            -0.103 / +0.043 ns
power, block                               65.49 mW                      65.59 mW (+0.15%)
IR drop, top                               0.09%                         0.09% (1.13 mV)
trigger latency, window                    56, 20 cycles                 56, 20 cycles
hand-off port hold, fast, no credit        +0.004 ns                     +0.001 ns
Liberty views against the netlist          5.0 ps                        5.0 ps
========================================== ============================= =============================

Sign-off of the top (``--record``) passed frozen (ports, placement, pins,
pin order, outline against release 1.2's top as its commit builds it),
equiv against the synthesis of the changed RTL, rtl, bench, gatesim,
coverage, mutants, slack, electrical, clocks, DRC, LVS, IR, power, goals
(power within 1% of release 1.2's, latency at most 58) and both faults:

- mask_ignored (tests/faults/mask_ignored.patch, the combiner landing every
  station's records) fails the bench: ``clusters`` fails on the masked
  traffic.
- mask_gate_tied (scripts/tie_mask_gate.py, the mask input of the gate
  before landed_valid[0] moved to a tie cell's net in the ECO's DEF) fails
  equiv.

Both were first seen to miss: on the bench before ``clusters`` had masked
traffic, mask_ignored passed every main run, and an ``except`` of the fill
cells in the top's frozen section failed the check, since sign-off does not
count fill.

The project's checks on the ECO's layout, all with exit 0: check-start,
scan shift (the 9 top chains with 9 flops more, 27,337 bits over 5,446
shifts, 0 mismatches), four-state, compare-ref at mask 0, compare-ref-mask
(STATION_MASK 0010) and compare-ref-1.0 (0 of 4,119 cycles differ each),
port checks, wrap bench, hitlist, kit, hand-off views, hand-off timing,
Liberty views, flat timing, clock report and the strict antenna check (0
markers). eq-mutants proved station mutants 94 and 105 equal to the
station's RTL from a 4-cycle reset of rst_core_n (exit 0, 210 s and 75 s);
an edit that the wrap bench catches (a wrap group's phi_hi taking node 3 in
every slot, tests/cases/mutant_30_all.patch) gave exit 1 with a 398-frame
counterexample. The proofs also showed that sign-off's mutant 30, which
changes slot 2 alone, is equivalent, so run 59's statement that the wrap
bench catches it holds only for the all-slot edit.

What stays open
---------------

- The station's frozen check stops with "frozen.start is the final layout
  itself", since the unchanged station's DEF equals release 1.2's byte for
  byte. It stands in signoff/pending with a 'tool:' reason, ``make
  check-start`` stands in for it, and the station's sign-off verdict is
  therefore SIGNOFF OPEN, which the top's levels check carries. Neither
  level can pass ``--release`` while the row stands, so it was not run.
- nets_rerouted (1,147) is larger than the 267 nets that the ECO touched.
- The mask point cannot be pinned from the ports to one edge, since a write
  lands somewhere in the last part of its transfer: a copy of the RTL that
  takes the mask a few edges early passes every run (design review, R25).
- Five start cells are left without a load.
- Mutants over the changed modules alone (``make mutants-eco``): sign-off
  cannot keep the top out, and finds no instance of the stations' modules
  by name at the top, so it cannot keep those either. Of the 52 mutants it
  drew, 8 fell in the changed modules (register file, combiner, the top's
  wiring) and all 8 were caught; 43 fell in the stations' modules, where 10
  survived, and the check failed its bars (76.7% and 85.0%). The top's own
  mutants check, drawn over all modules, passes (above). The target is
  not part of ``make signoff``.
- No fresh clone of this release ran ``make signoff`` to its end: one started
  on an earlier layout of this run was stopped when the layout changed, and
  the last layout left no time for another.
