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

![The routed top level of run 61: four station partitions between the west strip (router) and the east strip (combiner, accept queue, readout, registers)](doc/images/mcf_top.png)

## Release 1.2

This is release 1.2 of the block. Its design, constraints and flow are
those of commit e4a7973, and its sign-off figures are recorded at bf05e08.
It puts the register groups that ran on the free clock but load in a few
cycles of a window behind clock gates, drives the four
stations' clock pins by a designed trunk, and repairs the top's hold at its
cause. It signs off at 65.49 mW on the workload, 19.6% under release 1.1's
81.42 mW. Both levels are built and signed off on the installed kit's own
cell views (revision 0.1.4): SIGNOFF PASS for `mcf_station` (29 checks with
`--record`, run 59, and 30 on the rebuilt GDS, run 61) and for `mcf_top`
(30 checks, the stations by their Liberty views, run 61), and every project
check passes (run 61).
A fresh clone of commit bf05e08 rebuilt both levels with `make signoff` in
56 minutes, with an empty build folder and HOME, to DEFs byte-identical to
run 61's, and every sign-off run (station 30 checks, top 31) and project
check passed with exit 0. Its figures match this README line by line
(run 61).
`signoff run --release` then gave SIGNOFF PASS at both levels (`mcf_station`
30 checks, `mcf_top` 31) with nothing pending (run 61).

| target (specification) | measured | run | commit |
|---|---|---|---|
| clk_core 9.98 ns at slow_1p08V_125C, setup | station +1.090 ns; top +1.595 ns (sign-off, the stations by their Liberty views) | 59, 61 | e4a7973 |
| hold at the fast corner | station +0.082 ns; top +0.040 ns | 59, 61 | e4a7973 |
| flat timing through the partitions | passes at slow and fast, func and shift: setup +1.088 ns, hold +0.033 ns between registers, +0.031 ns with the ports (project check, sign-off parasitics) | 61 | e4a7973 |
| trigger word at most 58 cycles after the last hit slot | 56 cycles (bench, workload run) | 61 | e4a7973 |
| one trigger word per 20-cycle window | 20 cycles | 61 | e4a7973 |
| about 18,000 cells a partition, 13,000 at the top, 85,000 placed in all | 17,261 and 12,819 at synthesis, 81,863 flat; 22,317 and 17,808, 107,076 flat placed | 59, 61 | e4a7973 |
| outline 1.3:1, 52% starting utilization, channels at most 40 um | die 2830.56 x 2177.28 um (1.300:1); partition 2561.28 x 525.42 um; 52.0% station, 53.9% top at the start (floorplan check); channels 22.68 um | 31, 61 | 7ead0d9 (outline), e4a7973 |
| static IR drop at most 3% a rail (1.5% a level) | station 0.07% (0.84 mV); top 0.09% (1.14 mV) | 59, 61 | e4a7973 |
| routing: partitions Metal1 to Metal5, top to TopMetal1, TopMetal2 free | 0 router violations, 0 DRC markers at both levels; no shape on TopMetal2 (hand-off check) | 61 | e4a7973 |
| clock skew and offset within the plan's targets (0.30 ns slow, 0.15 ns fast) | skew: station 0.192 / 0.066 ns, top 0.124 / 0.088 ns, flat 0.272 / 0.118 ns; top against stations -0.102 / +0.042 ns; the four station clock pins' means within 14 / 8 ps | 61 | e4a7973 |
| requirement 8: sky130 reference and IHP netlists equal | equal over 4,119 cycles of the workload, 203 trigger words and 444 readout words, against references of the current RTL and of release 1.0's (routed netlists) | 61 | e4a7973 |
| the top's Liberty views against the routed netlist | 1892 arcs a mode and corner, largest difference 5.0 ps (`make liberty-views`) | 61 | e4a7973 |
| technology setup from the installed kit, TopMetal2 removed and nothing else | the kit's cell views, track grid, dont-use list, layer map and layer estimates; sign-off reads the same views (`make check-kit` passes) | 47, 61 | d6959d4 |
| power on the workload at most 69.2 mW (15% under release 1.1) | station 13.51 mW; top 65.49 mW with four stations | 59, 61 | e4a7973 |
| sign-off | station SIGNOFF PASS (29 checks with --record, 30 on the rebuilt GDS); top SIGNOFF PASS (30 checks) | 59, 61 | e4a7973 |

Run numbers refer to `runs/runs.rst` and the records beside it. Release 1.1
is commit 7d9a2fc (design and flow of d3d30c4, runs 50 and 54) and release
1.0 is commit 53e01d5 (run 44). To rebuild either, check out its commit in a
fresh clone and run `make signoff`.

The statement of work's 85,000 placed cells matches the synthesized count
(81,863 flat). The layout adds repair buffers, clock tree cells, hold delay
cells, tie cells, port buffers and antenna diodes (cell breakdown, run 56
for release 1.1). Fill and tap cells are not counted.

### Deliverables

Each is built by make from a clean checkout; `make signoff` builds them all
and runs every check below.

| deliverable | path | make target | checked by |
|---|---|---|---|
| IHP technology setup, generated from the installed kit | `flow/kit/make_kit.tcl`, writes `build/kit/` | `kit` (every flow target needs it) | `make check-kit`: the setup and both sign-off configurations against the kit item by item, after copies that drop TopMetal1, take the flow platform's track script or read its 0.1.3 cell views have failed |
| memory and clock-cell map | design plan, Memory and clock cell map; `rtl/ihp/`, `rtl/sky130/`, `rtl/sync_cell.v` | none | `make sim-hitlist`: each build's hit-list wrapper on the kit's macro model gives read data two edges after the address (3,740 reads each) |
| routed partition: database, DEF, netlist, SPEF by corner, GDS, LEF and Liberty by corner | `build/pnr/mcf_station/final.*`, `final/` | `finish-station` | `make signoff-station` (sign-off) |
| routed top: database, DEF, netlist, SPEF by corner, GDS | `build/pnr/mcf_top/final.*` | `finish-top` | `make signoff-top` (sign-off), `make antenna-strict` |
| hand-off views: GDS, LEF, SPEF by corner, Liberty and SDC by mode and corner, netlists | `build/handoff/` | `handoff` | the views' own check (run by `make handoff`), `make handoff-timing`, which times every port of the hand-off views against the committed constraints, and `make liberty-views`, which times every arc of the top's Liberty views against the routed netlist |
| sky130 reference synthesis | `build/ref/mcf_top.sky130.v` | `synth-ref` | `make compare-ref` (in `make verify`); 68,864 cells and 5,414,273 um2 at the typical corner, of which 16 SRAMs are 4,552,616 um2 |
| run records | `runs/runs.rst`, a record per run, `runs/excerpts/` | none | `signoff run ... --record` writes `runs/signoff.csv`, which each later run compares |

### Changes from release 1.1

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
  self-checking bench of 12 runs, with the port checks and the wrap bench.
  Mutants and coverage pass their bars at both levels (runs 59 and 61).
- Both levels to GDS from a clean checkout on the kit's own cell views, and
  both sign off (runs 59 and 61).
- The project's checks pass: scan shift through all 11 chains, four-state
  reset, the sky130 references of the current RTL and of release 1.0
  against the routed IHP netlists, the port checks, the wrap bench, flat
  timing, the strict antenna check, the hand-off views and their port
  timing, the top's timing views against the routed netlist, the kit check,
  and the clock report's skew and offset targets at both corners, at each
  level and flat (run 61).
- The block draws 65.49 mW on the workload, 19.6% under release 1.1.
- The top's hold cells are explained and fixed at their cause (runs 58, 60
  and 61), and the stations' clock pins have a designed trunk that meets
  the skew targets at both corners without the ECO's trim (run 61).
- The hand-off views' port hold is positive at both corners: +0.004 ns at
  trig_word[59] at the fast corner, where run 59 read -0.005 ns.

### Open

- The flat skew meets its targets with 28 ps (slow) and 32 ps (fast) of
  margin on sign-off's parasitics. The balance has about one stage of room,
  since a buffer stage moves the slow and the fast corner unequally, and on
  a trial layout with the trunk's drivers 2 um further west neither three
  nor four stages met both targets (run 61).
- The hand-off views' port hold at the fast corner is +0.004 ns, with no
  common-path credit (up to 0.049 ns there); sign-off reads +0.040 ns of
  hold at the top.
- The station's hold repair is unchanged (358 cells, run 59).
- The drive include of the project's own benches (tests/mcf_drive.svh)
  puts plan cycle f on the pins at the edge that the design and the model
  take as frame cycle f - 1. The wrap bench plans one cycle late to allow
  for it, and the other benches were not changed (run 59).
- Sign-off's power takes the SRAMs at about half of the energy per access
  of their typical Liberty view, in both releases (run 56, an estimate from
  the typical view alone).
- pclk's tree skew, the flow's extraction pessimism and the top abstract's
  closed TopMetal1 stand as in release 1.1 (integration notes, Open).
- Mutants 94 and 105 of the station, on the new gates, are equivalent by
  argument and a 1,000-window comparison, not by proof (run 59).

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
| `make finish-station finish-top` | both levels through routing and the ECO stage to GDS and views |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make sim TEST=workload` | one bench run in the simulator |
| `make verify` | the project's own checks: scan shift, four-state reset, comparison with the sky130 references of the current RTL and of release 1.0 (`compare-ref`, `compare-ref-1.0`), flat timing, clock report at both corners |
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
