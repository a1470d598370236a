63: the station mask ECO with the start's wires held (a trial)
==============================================================

Run 62 made the station mask change by ECO on release 1.2's routed top, but
its detailed routing also moved the wires of nets that the ECO had not
touched: sign-off's frozen check counted 1,147 rerouted nets for 267 touched
ones. This run routed the touched nets again among the start's own wires,
which were held, so that every other net kept release 1.2's wiring byte for
byte. The edit, its cells and their placement are run 62's; the ECO stage
(eco/eco.tcl) is unchanged but for its margins, which now stand in
eco/margins.tcl for both stages.

The layout brought the rerouted nets to 551 and passed sign-off as run 62's
did, but it made the top's clock tree 20 to 70 ps later, and the flat clock
skew at the fast corner came to 0.160 ns against the design plan's target of
0.150 ns (``make clock-report`` fails). Release 1.3 therefore keeps run 62's
layout, and this stage is a trial of its own (``make eco-held``, in
build/pnr/mcf_top_held). The figures below are of the layout that commits
1b2289e to 34d7dc9 built, when the stage stood between the ECO stage and the
finish; the trial target now stops before the finish.

The stage
---------

The stage (tools/eco.mk, scripts/eco_wires.py, eco/wires.tcl,
eco/held.tcl) runs in passes:

1. prepare: a DEF with the ECO stage's cells and placement, in which every
   net that the pass does not route has the base's own NETS statement (the
   start's on the first pass, the pass before's on a later one), and the
   pass's nets (on the first pass the 267 that the edit touched) have the
   ECO stage's. A held net whose pins differ from the base's stops it.
2. route, in a session from that DEF: the pass's nets lose their wires and
   are routed globally in the incremental mode, which counts the held wires
   as they lie. Every held net then becomes a special net whose special
   wires have its wire's shapes, so that the detailed router treats it as
   fixed, and the pass's nets are routed in detail. A held net is released
   (its wire taken out and routed with the others) where its Metal1 or Via1
   lies in a new cell, where its Metal1, Via1 or Metal2 covers a pin of a
   routed net, or where the router reports a violation against it or, for a
   violation between routed nets alone, within 2 um of it.
3. splice: the routed nets' NETS statements are copied into the first DEF,
   so every held net keeps the base's statement as it was written.
4. check and time: the router's own check over the whole top (0 markers
   needed), the antenna check, extraction, and the ECO's margins (setup 0.1
   ns, hold 0.03 ns, slew and capacitance). Where they are missed, the ECO
   stage's repair runs with every start cell and every net without a pin on
   a new cell held, and the next pass routes only the nets that it changed.
   The third pass only reports.

The first pass releases 244 held nets: 184 whose wires cover a pin of a
touched net (the new cells went into free sites under the start's Metal2,
and a touched start cell's pin lost its own via), 55 and 5 named in two
rounds of router violations. Its extracted timing missed by one path, the
STATION_MASK write decode, at -0.154 ns. The repair sized 4 cells, the
second pass routed their 9 nets and released 104 more, the repair added 3
cells, and the third pass routed 6 nets and released 18. All three end with
0 router violations, 0 markers of the router's check and 0 antenna
violations.

=================================== ========= ========= =========
pass                                1         2         3
=================================== ========= ========= =========
nets the pass routes                267       9         6
held nets released: new cell or pin 184       6         3
held nets released: violations      60        98        15
setup slow / hold fast (flow)       -0.154 /  +0.354 /  +0.361 /
                                    +0.030 ns +0.022 ns +0.023 ns
repair                              4 sized   3 added   none (the
                                              (slew)    last pass)
=================================== ========= ========= =========

579 nets were routed in one pass or more; sign-off counts 551 nets whose
wiring differs from the start's, since some released nets took their old
wiring again.

Why the route looks as it does
------------------------------

- A global route from scratch with the held wires as fixed shapes sent
  long new nets round by up to 2.4 mm (net1209: 1,375 um in the ECO stage,
  3,820 um), and one of them put the write decode at -1.19 ns: the global
  router counted each fixed wire for more tracks than it takes. The
  incremental mode counts them as wires, and the longest detour fell to
  1.06 mm (net6966, a released start net).
- The held clock wires have a wiring rule of double spacing, and the
  router keeps only a layer's own spacing from special wiring. With the
  wires at their own size, released nets ran beside the clock tree's upper
  branches (net215 for 270 um and net6966 for 202 um within 0.7 um of
  clknet_3_0_0, which grew from 0.243 to 0.269 pF), the landing registers'
  clock came 29 ps later at the fast corner, and hold fell to +0.003 ns on
  the flow's extraction (station2 rec_data[0] to u_combiner.landed_data[306]).
  The clock wires are now widened at their sides by what the rule's spacing
  adds, from Metal3 up and only as far as the nearest fixed shape allows,
  and go back to their own size only beside a violation. Widened whole, or
  with each violating clock net released, the route released 858 and 213
  nets, clk_core among them, and hold fell to -0.295 ns.

Figures
-------

Sign-off of the top (``--record``, since taken back) and the project's
checks on this layout, against run 62's (excerpts 63_signoff_top.txt and
63_checks.txt):

========================================== ============================= =============================
figure                                     run 62 (release 1.3)          run 63 (trial)
========================================== ============================= =============================
top verdict                                SIGNOFF OPEN, 31 passed,      SIGNOFF OPEN, 31 passed,
                                           levels open                   levels open
cells added / removed / resized / moved    165 / 0 / 0 / 0               168 / 0 / 0 / 0
new cells in the DEF                       170                           175 (3 repair buffers and 2
                                                                         antenna diodes more; 4 new
                                                                         cells sized up)
nets routed by the ECO / rerouted          267 / 1,147                   579 / 551
top setup slow / hold fast                 +1.053 / +0.036 ns            +0.458 / +0.031 ns
paths through new cells, setup / hold      +1.071 / +0.150 ns            +0.458 / +0.155 ns
flat setup / hold between registers        +1.050 / +0.031 ns            +0.458 / +0.024 ns
flat hold with the ports, fast             +0.031 ns                     -0.008 ns (the check's verdict
                                                                         rests on register paths)
skew top, slow / fast                      0.140 / 0.100 ns              0.193 / 0.093 ns
skew flat, slow / fast                     0.282 / 0.129 ns              0.259 / 0.160 ns (target
                                                                         0.150 ns: missed)
offset, slow / fast                        -0.103 / +0.043 ns            -0.067 / +0.061 ns
power, block                               65.59 mW                      65.63 mW
wire length, top                           1.870 m                       1.881 m
IR drop, top                               0.09%                         0.09% (1.12 mV)
hand-off port hold, fast, no credit        +0.001 ns                     -0.004 ns (trig_word[59])
========================================== ============================= =============================

Every other project check passed on this layout: check-start, scan shift
(27,337 bits, 0 mismatches), four-state, compare-ref, compare-ref-mask and
compare-ref-1.0 (0 of 4,119 cycles differ each), port checks, wrap bench,
hitlist, kit, hand-off views, hand-off timing, Liberty views (5.0 ps) and the
strict antenna check.

Why the clock came later: the released nets routed again beside the clock
tree's upper branches wherever a clock wire had gone back to its own size,
and the top's registers' clock arrived 20 to 70 ps later than in run 62
(fast: 1.152 to 1.246 ns against 1.116 to 1.216 ns), while the stations'
did not move. Keeping the upper branches widened in every round, and
releasing the routed nets beside a violation instead, may cure it; that was
not tried.

Checks that the stage adds, each seen to fail on a bad input:

- prepare with one touched net (_00009_) left out of its list: "net _00009_
  is not touched but its pins differ", exit 1.
- splice with a held net (_00001_) added to the routed list: "released net
  _00001_ has no wiring", exit 1.
- eco/held.tcl on the spliced DEF with one Metal3 wire of _00001_ copied into
  _00002_: the router's check reports one Short between them, exit 1.

Fresh clones
------------

Each was a clone of the commit named, with an empty build folder and an
empty HOME, running ``make signoff``:

- 306c1da (run 62's layout): exit 0 after 5,528 s. The DEFs of the station,
  release 1.2's top and the ECO's top were identical to run 62's, the
  station stood SIGNOFF OPEN with 30 checks passed (frozen open: tool), the
  top SIGNOFF OPEN with 32 passed (levels open), and every project check
  passed.
- 08b2c7c (this run's first layout): exit 2 after 4,183 s, at the top's
  sign-off, so no project check ran. The DEFs were identical to this run's
  build. The top failed two checks: grid, with 52,944 supply pins of fill
  cells on no net, since the held stage's database is read from DEF and
  holds no global connection rules, so the finish stage's fill was joined
  to nothing; and record, since its setup slack (+0.458 ns) was more than
  0.2 ns from the figure recorded in run 62 (+1.053 ns). eco/held.tcl now
  sets the top's supply rules after reading the DEF (the DEF differs only in
  the supply nets' connections, and grid passes), and the top's ``--record``
  run of this layout writes the new figures.
- 284ad1e (release 1.3, run 62's layout, with the held stage as a trial):
  exit 0 after 5,484 s. The DEFs of the station, release 1.2's top
  and the ECO's top were identical to run 62's; the station stood SIGNOFF
  OPEN with 30 checks passed (frozen open: tool), the top SIGNOFF OPEN with
  32 (levels open), with setup +1.053 ns, hold +0.036 ns, 65.59 mW, 1,147
  rerouted nets and 165 added cells as in run 62, and every project check passed. The
  README's figures were compared with this run's, line by line.

What stays open
---------------

Run 64 took up the cure below: it found that one neighbour or one violation
had kept a whole clock segment at its own size, widened the clock wires
piece by piece, and its layout is release 1.3's (runs/64_held_wires_release.rst).

- The trial misses the flat skew target at the fast corner (0.160 ns), puts
  the flat hold with the ports at -0.008 ns and the hand-off port hold at
  -0.004 ns, so it is not the release; run 62's layout stands, with 1,147
  rerouted nets.
- The held clock wires were widened by their rule's extra spacing for the
  route, but went back to their own size beside router violations (68, 46
  and 46 clock nets in the first round of the three passes).
- The trial target stops at the held database; its finish, sign-off and
  checks above were run while the stage fed the finish (commit 34d7dc9).
