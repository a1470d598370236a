# Rhodizite-MCF

Rhodizite-MCF is the muon shower cluster finder of one endcap of the muon
trigger, built for IHP SG13G2 at 100.20 MHz as a second source of the sky130
part, pin for pin and cycle for cycle. It takes eight 32-bit hit streams,
bins the hits of four chamber stations into eta-phi maps, links dense cells
into clusters, matches them across stations and sends one 64-bit trigger word
for every window of eight bunch crossings (20 cycles). It stores every hit
through the level-1 latency and replays the hits of an accepted crossing on
the readout stream. Configuration is APB3 on its own clock.

One station partition, `mcf_station`, with two 1024x32 two-port SRAMs, is
hardened and placed four times in the top level, `mcf_top`.

![The routed top level of run 64, release 1.2's layout with the station mask ECO: four station partitions between the west strip (router) and the east strip (combiner, accept queue, readout, registers)](doc/images/mcf_top.png)

## Release 1.3

This is release 1.3 of the block. Its layout is release 1.2's with one late
change, made by ECO on release 1.2's routed top: the register STATION_MASK
(0x014), whose bit k takes station k out of the cluster match while its
chambers are off (interface note, Station mask). A masked station's
clusters take no part in the trigger word, and the hit lists, replay,
readout and counters are unchanged. The stations are release 1.2's,
unchanged, and so are the top's outline, pins and every cell of its start:
the ECO added 179 cells in free sites and moved, sized or removed none. It
routed the nets that it touched among release 1.2's own wires, held fixed,
and released a start net only where its wires blocked a touched pin or a
new cell or lay beside a router violation: sign-off counts 478 nets whose
wiring differs from the start's (run 64). The RTL and bench change is the
patch in `eco/`, which make applies to a copy of release 1.2's sources, and
the frozen design's RTL, scripts and database stay as release 1.2 has them.
A release that may change the base layers would instead apply the patch to
`rtl/` and `tb/` and rebuild the top with the whole flow, from synthesis to
GDS, and sign it off without a frozen section; the stations would not be
rebuilt.

Sign-off (run 64): `mcf_top` passes 31 checks with `--record`, among them
frozen (against release 1.2's top as its commit builds it), equiv against
the synthesis of the changed RTL, both deliberate faults, slack, electrical,
clocks, DRC, LVS and power, and is SIGNOFF OPEN with only its levels check
open. That check carries the station's open item: `mcf_station` passes 30
checks and stands SIGNOFF OPEN, because sign-off's frozen check refuses a
start that equals the final layout, which the unchanged station's is (a
'tool:' row in `signoff/pending`, Open below; tried again in run 64 with
sign-off 1.6d, with the same result). Neither level is therefore signed off
with SIGNOFF PASS in this release. `signoff run --release` was run at both
levels and gives SIGNOFF FAIL, as a release run must with an item open: the
station fails frozen alone (30 passed) and the top fails levels alone
(32 passed), on run 62's top; the top's release run was not repeated on run
64's layout for lack of time (excerpt 64_release.txt). Every project check passes
on the ECO's layout (run 64). A fresh clone of commit 609d141, with an
empty build folder and HOME, ran `make signoff` to its end in 100 minutes
with exit 0: the DEFs of the station, release 1.2's top and the ECO's top
identical to run 64's, the station SIGNOFF OPEN with 30 checks passed, the
top SIGNOFF OPEN with 32 (levels open; the record check, which a `--record`
run leaves out, passed), and every project check passed (run 64, excerpt
64_fresh_clone.txt). The figures below are run 64's.

| target (specification) | measured | run | commit |
|---|---|---|---|
| clk_core 9.98 ns at slow_1p08V_125C, setup | station +1.090 ns (release 1.2's); top +0.255 ns (sign-off, the stations by their Liberty views) | 59, 64 | b47d3ee |
| hold at the fast corner | station +0.082 ns; top +0.036 ns | 59, 64 | b47d3ee |
| flat timing through the partitions | passes at slow and fast, func and shift: setup +0.254 ns between registers and with the ports, hold +0.030 ns between registers and with the ports (project check, sign-off parasitics) | 64 | b47d3ee |
| trigger word at most 58 cycles after the last hit slot | 56 cycles (bench, workload run) | 64 | b47d3ee |
| one trigger word per 20-cycle window | 20 cycles | 64 | b47d3ee |
| about 18,000 cells a partition, 13,000 at the top, 85,000 placed in all | 17,261 and 12,817 at synthesis, 81,861 flat; 22,317 and 17,992 placed | 59, 64 | b47d3ee |
| outline 1.3:1, 52% starting utilization, channels at most 40 um | die 2830.56 x 2177.28 um (1.300:1), unchanged by the ECO (frozen outline, pins and pin order) | 31, 64 | 7ead0d9 (outline) |
| static IR drop at most 3% a rail (1.5% a level) | station 0.07% (0.84 mV); top 0.09% (1.13 mV) | 59, 64 | b47d3ee |
| routing: partitions Metal1 to Metal5, top to TopMetal1, TopMetal2 free | 0 router violations, 0 DRC markers at both levels; no shape on TopMetal2 (hand-off check) | 64 | b47d3ee |
| clock skew and offset within the plan's targets (0.30 ns slow, 0.15 ns fast), no trim | skew: station 0.192 / 0.066 ns, top 0.158 / 0.108 ns, flat 0.273 / 0.139 ns; top against stations -0.096 / +0.046 ns | 64 | b47d3ee |
| requirement 8: sky130 reference and IHP netlists equal | equal over 4,119 cycles of the workload, 203 trigger words and 444 readout words, against a reference of the changed RTL at STATION_MASK 0 and with station 1 masked, and of release 1.0's RTL at 0 (routed netlists) | 64 | b47d3ee |
| the top's Liberty views against the routed netlist | 1892 arcs a mode and corner, largest difference 5.3 ps (`make liberty-views`) | 64 | b47d3ee |
| power on the workload within 1% of release 1.2's 65.49 mW | 65.60 mW (+0.17%), sign-off's figure, station 13.51 mW; about 86.6 mW with the SRAMs' per-access estimate (integration notes, Power) | 64 | b47d3ee |
| sign-off | station SIGNOFF OPEN (30 checks, frozen open: tool); top SIGNOFF OPEN (31 checks, levels open); `--release` SIGNOFF FAIL at both levels on that item | 64 | 609d141 |

Run numbers refer to `runs/runs.rst` and the records beside it. Release 1.2
is commit 5434d90 (design, constraints and flow of e4a7973, runs 59 to 61),
release 1.1 is commit 7d9a2fc (design and flow of d3d30c4, runs 50 and 54)
and release 1.0 is commit 53e01d5 (run 44). To rebuild one of them, check out
its commit in a fresh clone and run `make signoff`; `make release-1.2`
rebuilds release 1.2's layouts from its commit inside this checkout, as the
start of the ECO's frozen checks.

The statement of work's 85,000 placed cells matches the synthesized count
(81,861 flat). The layout adds repair buffers, clock tree cells, hold delay
cells, tie cells, port buffers and antenna diodes (cell breakdown, run 56
for release 1.1). Fill and tap cells are not counted.

### The station mask ECO

| figure | release 1.2 (run 61) | run 62 (the ECO's own route) | release 1.3 (run 64, the start's wires held) |
|---|---|---|---|
| cells added / removed / resized / moved (frozen check) | n/a | 165 / 0 / 0 / 0 | 179 / 0 / 0 / 0 |
| new cells in the DEF: gates from synthesis, registers, clock leaf buffers, repair buffers, antenna diodes (the frozen check leaves the diodes out) | n/a | 100, 9, 6, 50, 5 | 100, 9, 6, 64, 5 |
| nets touched by the edit / rerouted (frozen check) | n/a | 267 / 1,147 | 267 / 478 |
| top setup / hold (sign-off) | +1.595 / +0.040 ns | +1.053 / +0.036 ns | +0.255 / +0.036 ns |
| worst paths through the new cells, setup slow / hold fast | n/a | +1.071 / +0.150 ns | +0.254 / +0.156 ns |
| power, block | 65.49 mW | 65.59 mW | 65.60 mW |
| wire length, top | 1.782 m | 1.870 m | 1.873 m |
| skew top / flat (slow / fast) | 0.124 / 0.088, 0.272 / 0.118 ns | 0.140 / 0.100, 0.282 / 0.129 ns | 0.158 / 0.108, 0.273 / 0.139 ns |
| hand-off port hold, fast corner, no common-path credit | +0.004 ns | +0.001 ns | +0.0007 ns |
| scan chains (top) | 9 chains, 3,352 flops in the top's segments | 9 chains, 3,361 flops | 9 chains, 3,361 flops |

### Deliverables

Each is built by make from a clean checkout; `make signoff` builds them all
and runs every check below.

| deliverable | path | make target | checked by |
|---|---|---|---|
| IHP technology setup, generated from the installed kit | `flow/kit/make_kit.tcl`, writes `build/kit/` | `kit` (every flow target needs it) | `make check-kit`: the setup and both sign-off configurations against the kit item by item, after copies that drop TopMetal1, take the flow platform's track script or read its 0.1.3 cell views have failed |
| memory and clock-cell map | design plan, Memory and clock cell map; `rtl/ihp/`, `rtl/sky130/`, `rtl/sync_cell.v` | none | `make sim-hitlist`: each build's hit-list wrapper on the kit's macro model gives read data two edges after the address (3,740 reads each) |
| routed partition: database, DEF, netlist, SPEF by corner, GDS, LEF and Liberty by corner | `build/pnr/mcf_station/final.*`, `final/` | `finish-station` | `make signoff-station` (sign-off) |
| routed top of release 1.2, the frozen design | `build/pnr/mcf_top/final.*` | `finish-top` | `make check-start`: its DEF and the station's against release 1.2's digests, and the station's GDS, LEF and Liberty views against the build of release 1.2's commit (`make release-1.2`) |
| station mask change: RTL and bench patch | `eco/station_mask.patch`, applied in `build/eco/src/` | `eco-sources` | the bench and its mask runs (sign-off) |
| routed top of release 1.3, the ECO's: database, DEF, netlist, SPEF by corner, GDS | `build/pnr/mcf_top_eco/final.*`; scripts in `eco/` | `eco-top` | `make signoff-top` (sign-off, with a frozen section against release 1.2's top), `make antenna-strict`, `make eco-paths` |
| hand-off views: GDS, LEF, SPEF by corner, Liberty and SDC by mode and corner, netlists | `build/handoff/` | `handoff` | the views' own check (run by `make handoff`), `make handoff-timing`, which times every port of the hand-off views against the committed constraints, and `make liberty-views`, which times every arc of the top's Liberty views against the routed netlist |
| sky130 reference synthesis, from the patched RTL | `build/ref/mcf_top.sky130.v` | `synth-ref` | `make compare-ref` and `make compare-ref-mask` (in `make verify`) |
| run records | `runs/runs.rst`, a record per run, `runs/excerpts/` | none | `signoff run ... --record` writes `runs/signoff.csv`, which each later run compares |

### Release 1.2: changes from release 1.1

| figure | release 1.1 (runs 50, 54) | release 1.2 (runs 59, 61) |
|---|---|---|
| power, block on the workload | 81.42 mW | 65.49 mW |
| power, station: clock tree / clock gates / registers / SRAM / logic | 3.083 / 0.297 / 6.964 / 5.214 / 0.559 mW | 2.433 / 0.335 / 4.207 / 5.169 / 0.499 mW |
| power, top cells: clock tree / clock gates / registers / logic / hold cells | 3.444 / 0.076 / 7.024 / 1.030 / 0.414 mW | 3.158 / 0.111 / 6.139 / 0.957 / 0.101 mW |
| power, station / top cells | 17.11 / 12.99 mW | 13.51 / 11.44 mW |
| clock gates, station / top | 176 / 47 | 190 / 56 |
| clock tree cells, station / top | 996 / 717 | 861 / 689 |
| hold delay cells, station / top | 442 / 1,529 | 358 / 293 |
| repair buffers, station / top | 4,311 / 3,203 | 4,001 / 2,938 |
| placed cells, station / top | 23,064 / 19,389 | 22,317 / 17,808 |
| station setup / hold | +0.712 / +0.069 ns | +1.090 / +0.082 ns |
| top setup / hold | +0.939 / +0.079 ns | +1.595 / +0.040 ns |
| flat setup / hold between registers | +0.714 / +0.077 ns | +1.088 / +0.033 ns |
| skew, station (slow / fast) | 0.140 / 0.063 ns | 0.192 / 0.066 ns |
| skew, top | 0.228 / 0.081 ns | 0.124 / 0.088 ns |
| skew, flat | 0.259 / 0.145 ns | 0.272 / 0.118 ns |
| offset, top against stations | +0.081 / -0.077 ns | -0.102 / +0.042 ns |
| station clock pins, spread of the four stations' means (slow / fast) | 20 / 16 ps (run 54) | 14 / 8 ps |
| mutants (control), station / top | 93.3% (90%) / 86.7% (100%) | 90.0% (90%) / 90.0% (100%) |

Power figures by class are those of `scripts/power_breakdown.py` on the
sign-off runs; repair buffers include the top's reset tree.

- Clock gates on the register groups that load in few cycles: the sweep's
  results, wrap nodes, column-0 labels, slot state, previous labels and map
  fields, the records, the totals' label and root stages, the replay word,
  the hit lists' write word and read address, the router's lanes and the
  trigger word (design plan, Dynamic power). They were reviewed before they
  landed (design review R14 to R18), and registers that capture a port stay
  on the free clock.
- The top's hold cells, fixed at their cause (runs 58 to 61): the tree
  stage and global route estimate wires from the extraction rules, which
  had put the top's clock late against the stations' extracted views at
  the fast corner, and every hold repair pads only the endpoints under its
  margin, which is unchanged. 1,529 -> 293 cells. About 250 of them stay on
  the hit inputs, whose port budget and derates call for one cell each.
- A designed clock trunk to the four stations' clock pins (run 61):
  mirrored sg13g2_buf_16 drivers found by query from the clk_core root, a
  wiring rule of double width and spacing, Metal5 and TopMetal1 only, routed
  first. The pins arrive within 8 / 4 ps on the flow's extraction.
- The top's ECO aims setup repair at 0.1 ns, moves a late clock leaf with
  its register beside its branch's driver (run 59), and sizes a buffer ahead
  of an early leaf like the leaf's driver (run 60). Its fast-corner trim of
  release 1.1 finds nothing to do on this layout.
- New checks: `make compare-ref-1.0` (the routed netlists against a sky130
  reference of release 1.0's RTL), `make port-checks` (every station's and
  the top's output ports between valid beats) and `make sim-wrap` (clusters
  that close across the phi wrap).

### Closed

- Specification, interface note with the outcome of every meeting of
  requests, review table, reference model, RTL of every unit, and a
  self-checking bench of 12 runs with five more station mask runs, the port
  checks and the wrap bench. Mutants and coverage pass their bars at both
  levels, and over the changed modules alone (runs 59 and 62).
- The station mask, specified in the interface note, reviewed before the
  ECO (design review, R19 to R25) and made by a scripted ECO on release
  1.2's routed top that moves, sizes and removes no start cell (run 62),
  and routes the touched nets among release 1.2's own wires, held fixed
  (run 64).
- Mutants 94 and 105 of the station, which no bench can catch, are proved
  equal to the station's RTL from a reset by the equivalence checker (`make
  eq-mutants`, run 62), which fails on a mutant that the wrap bench catches.
- The integration notes give the chip team the SRAMs' per-access estimate
  of the block's power beside sign-off's figure.
- The project's checks pass on the ECO's layout: scan shift through all 11
  chains, four-state reset, the sky130 references against the routed
  netlists, the port checks, the wrap bench, flat timing, the strict antenna
  check, the hand-off views and their port timing, the top's timing views
  against the routed netlist, the kit check, the release 1.2 start check,
  and the clock report's skew and offset targets (run 64).

### Open

- The station's frozen check: sign-off stops with "frozen.start is the
  final layout itself", since the unchanged station's DEF equals release
  1.2's byte for byte. It stands in `signoff/pending` with a 'tool:'
  reason, and `make check-start` stands in for it: the DEFs of both levels
  against release 1.2's digests, and the station's GDS, LEF and Liberty
  views against the build of release 1.2's commit. The station's verdict is
  therefore SIGNOFF OPEN, the top's levels check carries it, and neither
  level is signed off with SIGNOFF PASS or can pass `--release` while the
  row stands (run 62). Sign-off 1.6d stops the same way (tried again in
  run 64), and release 1.2's routed database (.odb) as the start can't be
  read by sign-off's own OpenROAD (run 63).
- `signoff run --release` fails at both levels on that row: the station on
  frozen, the top on levels (run 64).
- Sign-off still counts 478 rerouted nets where the edit touched 267 (run
  64; run 62's own route moved 1,147). The held-wire stage releases a start
  net whose wires lie over a touched pin or in a new cell (212 over the
  passes) or beside a router violation (42), and the repairs' buffers
  split some released nets.
- Held clock wires go back to their own size within 2 um of a router
  marker (52 clock nets in the later passes), and the later passes' first
  rounds show 59 to 70 markers while routing 6 to 33 nets; those markers
  were not read one by one (run 64).
- The mask point cannot be pinned from the ports to one edge: a copy of the
  RTL that takes the mask a few edges early passes every run (design
  review, R25).
- Five start cells that drove only the old inputs of the changed response
  registers are left in place without a load.
- Sign-off's mutants check could not be drawn over the changed modules
  alone, since it cannot keep the top or the stations' modules out; such a
  draw caught all 8 mutants in the changed modules and failed its bars on
  the stations' (run 62).
- The top's worst setup path is now the read decode of STATION_MASK across
  the die, +0.255 ns (run 64), where release 1.2 had +1.595 ns and run 62's
  own route +1.053 ns: among the held wires the decode's nets are longer.
- The hand-off views' port hold at the fast corner is +0.0007 ns at
  trig_word[59], with no common-path credit; sign-off reads +0.036 ns of
  hold at the top.
- The station's hold repair is unchanged (358 cells, run 59).
- The drive include of the project's own benches (tests/mcf_drive.svh)
  puts plan cycle f on the pins at the edge that the design and the model
  take as frame cycle f - 1. The wrap bench plans one cycle late to allow
  for it, and the other benches were not changed (run 59).
- pclk's tree skew, the flow's extraction pessimism and the top abstract's
  closed TopMetal1 stand as in release 1.1 (integration notes, Open).

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking,
  power plan and the outline at RTL freeze.
- `doc/interface.rst`: ports, pin order, word formats, readout frame,
  register map and reset behaviour, as the block's users see them.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: views, outline, power, clocks and sign-off state for
  the chip team.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something; `runs/excerpts/` keeps short excerpts of sign-off reports.
- `signoff/pending`: what is still not met, a row each, with its figure.

## Build and test

The build needs the IHP SG13G2 and sky130 kits under `$PDK_ROOT`, OpenROAD
and its flow scripts under `$FLOW_HOME`, Verilator, Yosys, KLayout, and the
sign-off command `signoff`, which is the project's sign-off and is required.
The tools that synthesize, place and route, simulate and prove equivalence,
their versions and the step each one runs are listed in `tools/README.rst`.
Everything that names them is in `tools/`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: function checks of both levels, both levels through placement, equivalence of the placed station, floorplan and early sign-off checks |
| `make synth-station synth-top` | IHP synthesis of both levels |
| `make synth-ref` | sky130 reference synthesis of the whole design |
| `make place-station place-top` | both levels through detailed placement |
| `make finish-station finish-top` | both levels of the frozen design through routing and the ECO stage to GDS and views |
| `make eco-top` | the station mask ECO on the frozen top: the edit, the held-wire stage and the finish, to GDS and pictures |
| `make release-1.2`, `make check-start` | release 1.2's layouts from its commit, and the frozen design's against them |
| `make eco-held` | the held-wire stage alone: the ECO's touched nets routed among release 1.2's own wires, held fixed, to `build/pnr/mcf_top_held` (runs 63 and 64) |
| `make eq-mutants`, `make mutants-eco` | proofs of the station's two surviving mutants; sign-off's mutants drawn with the unchanged top modules kept out (fails its bars, run 62) |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make sim TEST=workload` | one bench run in the simulator |
| `make verify` | the project's own checks: scan shift, four-state reset, comparison with the sky130 references of the current RTL, at mask 0 and with station 1 masked, and of release 1.0 (`compare-ref`, `compare-ref-mask`, `compare-ref-1.0`), flat timing, clock report at both corners |
| `make port-checks` | every bench run with a checker on each station's and the top's output ports between valid beats |
| `make sim-wrap` | a directed bench of clusters that close across the phi wrap |
| `make signoff` | every level to GDS and the whole sign-off run of each, then every check below, each run even when one before it fails |
| `make antenna-strict` | a stricter copy of the kit's antenna deck, written at build time, on a bad case and then on the top's GDS |
| `make handoff` | the top's GDS, LEF and SPEF for each corner, Liberty and plain SDC for each mode and corner, netlists in `build/handoff`, and their check |
| `make handoff-timing` | every port of the hand-off views timed against the committed constraints on the routed top |
| `make liberty-views` | every arc of the top's Liberty views, by mode and corner, timed against the routed netlist with the hand-off SDC |
| `make sim-hitlist` | the hit-list wrapper of each build on the kit's macro model |
| `make check-kit` | the generated technology setup and the views that both sign-off configurations name, against the installed kit |

Build results go to `build/`, which is never committed.
