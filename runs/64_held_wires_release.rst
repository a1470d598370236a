64: the station mask ECO with the start's wires held (release 1.3)
=================================================================

Run 62 made the station mask change by ECO on release 1.2's routed top, and
its detailed routing also moved the wires of nets that the edit had not
touched (sign-off's frozen check: 1,147 rerouted nets). Run 63 routed the
touched nets among the start's own wires, held fixed, and brought that to
551, but the top's clock tree came 20 to 70 ps later and the flat skew at
the fast corner missed its target. This run found why and mended it, and
its layout is release 1.3's. The edit, its cells and their placement are
run 62's and run 63's (eco/eco.tcl, eco/edit.tcl unchanged); the held-wire
stage (eco/wires.tcl, eco/held.tcl, scripts/eco_wires.py) now feeds the
finish stage again (tools/eco.mk).

Why run 63's clock came later
-----------------------------

The wiring of every held clock net of run 63 was the start's byte for byte,
yet on the flow's extraction the clock nets had 0.78 pF more capacitance
than in the start (run 62's ECO stage: 0.24 pF), almost all of it coupling
to released nets: net4164 ran on the adjacent Metal5 track beside
clknet_2_0_0_clock_root_pclk3 for 488 um (0.057 pF), net6965 beside
clknet_3_0_0_clock_root_clk_core2 for 364 um (0.047 pF). In the start no
signal wire lay within the clock rule's double spacing of them. Two things
in the stage let the released nets in:

- A held clock wire was widened by the rule's extra spacing as one box, as
  far as the nearest fixed shape along its whole length allowed: one other
  net's shape beside a 946 um Metal5 segment held the whole segment to its
  own size on that side.
- Where the router reported a violation against a widened clock wire, the
  whole segment went back to its own size (68 clock nets in the first
  pass's first round).

Now each side of a held clock wire is widened piece by piece: a fixed shape
beside it limits the growth only along its own extent widened by the
layer's spacing, and a violation narrows the clock wire only within 2 um of
its marker. A violation that names a plain held net releases that net
first, and a clock wire is narrowed only where no plain held net is named.
The clock nets' added capacitance on the flow's extraction fell to 0.40 pF,
and the flat skew at the fast corner on the flow's extraction of the held
stage was 0.145 ns, as for run 62's ECO stage (0.146 ns).

The first layout so made (commit d0929b9) failed sign-off's electrical
check at the slow corner: u_station1's scan_out[1] at 312.3 fF against
300 fF, and the input of the start buffer rebuffer1192 at 2.945 ns against
2.507 ns (excerpt 64_signoff_top.txt). Both nets (net198 and net6604) were
start nets released beside violations, and the router brought them back
150 um and 100 um longer than the start's. The held stage's repair held
every net without a pin on a new cell, so it could not reach them. The
repair of a pass may now also buffer the nets that the passes routed
again, and the last pass stops the stage where timing or the electrical
limits are still missed.

The passes
----------

=================================== ========= ========= =========
pass                                1         2         3
=================================== ========= ========= =========
nets the pass routes                267       33        11
held nets released: new cell or pin 184       20        8
held nets released: violations      21        20        1
clock nets narrowed near a marker   47 + 4    52 + 6    52 + 6
router violations, last round       0         0         0
setup slow / hold fast (flow)       -0.164 /  +0.104 /  +0.122 /
                                    +0.031 ns +0.031 ns +0.031 ns
slew, capacitance, fanout misses    1         1         0
repair                              16 cells  6 cells   none
                                    (4 new    (buffers
                                    gates     on
                                    sized, 12 released
                                    buffers)  nets,
                                              added or
                                              sized)
=================================== ========= ========= =========

Each pass ended with 0 router violations, 0 markers of the router's check
over the whole top and 0 antenna violations. 509 nets were routed in one
pass or more. The stage runs in about 8 minutes on 8 threads.

Figures of the frozen check (sign-off, ``--record``):

=================== ============== ==============
figure              run 62         run 64
=================== ============== ==============
cells_added         165            179
cells_removed       0              0
cells_resized       0              0
cells_moved         0              0
nets_rerouted       1,147          478
=================== ============== ==============

The DEF holds 184 new cells: run 62's 100 gates, 9 registers, 6 clock
leaf buffers and 5 antenna diodes, and 64 repair buffers (the frozen check
counts no antenna diode). The picture of the new cells and the nets that
the ECO routed is doc/images/mcf_top_eco_cells.png, made by ``make
doc-images`` from this run's layout.

Sign-off and checks
-------------------

========================================== ============================= =============================
figure                                     run 62                        run 64 (release 1.3)
========================================== ============================= =============================
top verdict                                SIGNOFF OPEN, 31 passed,      SIGNOFF OPEN, 31 passed,
                                           levels open                   levels open
nets rerouted (sign-off)                   1,147                         478
top setup slow / hold fast                 +1.053 / +0.036 ns            +0.255 / +0.036 ns
paths through new cells, setup / hold      +1.071 / +0.150 ns            +0.254 / +0.156 ns
flat setup / hold between registers        +1.050 / +0.031 ns            +0.254 / +0.030 ns
flat hold with the ports, fast             +0.031 ns                     +0.030 ns
skew top, slow / fast                      0.140 / 0.100 ns              0.158 / 0.108 ns
skew flat, slow / fast                     0.282 / 0.129 ns              0.273 / 0.139 ns
offset, slow / fast                        -0.103 / +0.043 ns            -0.096 / +0.046 ns
power, block                               65.59 mW                      65.60 mW (+0.17% on
                                                                         release 1.2's 65.49 mW)
IR drop, top                               0.09% (1.13 mV)               0.09% (1.13 mV)
wire length, top                           1.870 m                       1.873 m
placed cells, top                          17,978                        17,992
hand-off port hold, fast, no credit        +0.001 ns                     +0.0007 ns (trig_word[59])
Liberty views against the netlist          5.0 ps                        5.3 ps
========================================== ============================= =============================

The worst setup path of the top, and of the paths through the new cells
(``make eco-paths``), runs from u_regfile.request_address[6] through the
new read decode of STATION_MASK to u_regfile.read_data[1], +0.254 ns at the
slow corner; the routed nets of the decode are longer than in run 62,
where the router was free to move the start's wires, and two new gates
(a nand3_1 and a nor2_1) each take 1.4 to 1.8 ns on their long nets. The
worst hold path through the new cells is request_legal[3] to
request_legal[1] (scan input), +0.156 ns at the fast corner.

The project's checks on this layout, each with exit 0: check-start,
handoff, handoff-timing, liberty-views, check-kit, antenna-strict (0
markers on the top's GDS, 12 on the bad case), scan shift (station 4,661
bits, top 27,337 bits, 0 mismatches), four-state, compare-ref (STATION_MASK
0000), compare-ref-mask (0010) and compare-ref-1.0, each 0 of 4,119 cycles
differing, flat timing at both corners in both modes, the clock report and
eco-paths (excerpt 64_checks.txt).

Release runs
------------

``signoff run --release`` was run at both levels, each with its own
``--out``, on run 62's layout (commit a7754db; the station is the same in
both runs): the station gave SIGNOFF FAIL with 30 checks passed and frozen
failed, since a release run takes no open item and the station's frozen
row stands; the top gave SIGNOFF FAIL with 32 passed and levels failed, on
the station's release report (excerpt 64_release.txt). The top's release
run was not repeated on this run's layout for lack of time.

A fresh clone of commit 609d141, with an empty build folder and HOME, ran
``make signoff`` to its end in 5,992 s with exit 0: the DEFs of the
station, release 1.2's top and the ECO's top were identical to this run's,
the station stood SIGNOFF OPEN with 30 checks passed (frozen open: tool),
the top SIGNOFF OPEN with 32 (levels open), and every project check passed
(excerpt 64_fresh_clone.txt).

What stays open
---------------

- nets_rerouted (478) is still larger than the 267 nets that the edit
  touched: the passes released start nets whose wires lay over a touched
  pin or in a new cell (184, 20 and 8) or beside router violations (21, 20
  and 1), and the repairs' buffers split some released nets.
- The top's setup slack fell from +1.053 ns to +0.255 ns, on the read and
  write decode of STATION_MASK across the die.
- Clock wires still go back to their own size within 2 um of a router
  marker, 52 clock nets in the later passes; the markers of the later
  passes' first rounds (59 to 70, while 6 to 33 nets are routed) were not
  read one by one.
- The station's frozen row, R25 and the five unloaded start cells stand as
  in run 62.
