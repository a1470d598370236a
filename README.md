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

![The routed top level: four station partitions between the west strip (router) and the east strip (combiner, accept queue, readout, registers)](doc/images/mcf_top.png)

## Release 1.0

This is release 1.0 of the block. Its design, constraints and flow are those
of commit 74f475d (RTL unchanged since 3864e2c), and both levels sign off on
the layouts that they build: SIGNOFF PASS for `mcf_station` (29 checks) and
for `mcf_top` (30 checks, the stations by their Liberty views) in run 44.
A fresh clone of commit 1f3aaf2 rebuilt both levels with `make signoff` to
the same layouts and figures in 40 minutes, every project check passing,
and both levels then passed `signoff run --release` (run 45). Later commits
change documents and run records, make the clock report and flat timing
fail on a missing extraction (commit 18ea426, rerun on run 44's layouts),
and add timing views of scan shift with a check of the top's timing views
against the routed netlist (run 46, on run 44's layouts).

| target (specification) | measured | run | commit |
|---|---|---|---|
| clk_core 9.98 ns at slow_1p08V_125C, setup | station +0.975 ns; top +1.258 ns (sign-off, the stations by their Liberty views) | 44 | 74f475d |
| hold at the fast corner | station +0.053 ns; top +0.068 ns | 44 | 74f475d |
| flat timing through the partitions | passes at slow and fast, func and shift: setup +0.975 ns, hold +0.068 ns (project check, sign-off parasitics) | 44 | 74f475d |
| trigger word at most 58 cycles after the last hit slot | 56 cycles (bench, workload run) | 44 | 74f475d |
| one trigger word per 20-cycle window | 20 cycles | 44 | 74f475d |
| about 18,000 cells a partition, 13,000 at the top | 17,769 and 12,796 at synthesis; 22,893 and 18,706 placed | 44 | 74f475d |
| outline 1.3:1, 52% starting utilization, channels at most 40 um | die 2830.56 x 2177.28 um (1.300:1); partition 2561.28 x 525.42 um; 52.5% station, 53.8% top at the start (floorplan check); channels 22.68 um | 31, 44 | 7ead0d9 (outline), 74f475d |
| static IR drop at most 3% a rail (1.5% a level) | station 0.12% (1.40 mV); top 0.09% (1.13 mV) | 44 | 74f475d |
| routing: partitions Metal1 to Metal5, top to TopMetal1, TopMetal2 free | 0 router violations, 0 DRC markers at both levels; no shape on TopMetal2 (hand-off check) | 44 | 74f475d |
| clock skew and offset within the plan's targets (0.30 ns slow, 0.15 ns fast) | skew: station 0.177 / 0.093 ns, top 0.183 / 0.073 ns, flat 0.208 / 0.129 ns; top against stations +0.033 / -0.031 ns | 44 | 74f475d |
| flow slack against sign-off's, 100 worst endpoints | the flow never reads more than 21 ps above sign-off; up to 0.181 ns below on setup at the slow corner | 32, 44 | 60109fb, 74f475d |
| technology setup from the installed kit, TopMetal2 removed and nothing else | the kit's track grid, dont-use list and layer map; the cell views of the flow platform, which sign-off reads (`make check-kit` passes) | 42 | 035470d |
| requirement 8: sky130 reference and IHP netlists equal | equal over 4,119 cycles of the workload, 203 trigger words and 444 readout words (routed netlists) | 44 | 74f475d |
| power on the workload | station 17.23 mW; top 81.48 mW with four stations | 44 | 74f475d |
| sign-off | station SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks) | 44 | 74f475d |

Run numbers refer to `runs/runs.rst` and the records beside it.

### Deliverables

Each is built by make from a clean checkout; `make signoff` builds them all
and runs every check below.

| deliverable | path | make target | checked by |
|---|---|---|---|
| IHP technology setup, generated from the installed kit | `flow/kit/make_kit.tcl`, writes `build/kit/` | `kit` (every flow target needs it) | `make check-kit`: the setup against the kit item by item, after a copy that also drops TopMetal1 and a copy with the flow platform's track script have failed |
| memory and clock-cell map | design plan, Memory and clock cell map; `rtl/ihp/`, `rtl/sky130/`, `rtl/sync_cell.v` | none | `make sim-hitlist`: each build's hit-list wrapper on the kit's macro model gives read data two edges after the address (3,740 reads each) |
| routed partition: database, DEF, netlist, SPEF by corner, GDS, LEF and Liberty by corner | `build/pnr/mcf_station/final.*`, `final/` | `finish-station` | `make signoff-station` (sign-off) |
| routed top: database, DEF, netlist, SPEF by corner, GDS | `build/pnr/mcf_top/final.*` | `finish-top` | `make signoff-top` (sign-off), `make antenna-strict` |
| hand-off views: GDS, LEF, SPEF by corner, Liberty and SDC by mode and corner, netlists | `build/handoff/` | `handoff` | the views' own check (run by `make handoff`), `make handoff-timing`, which times every port of the hand-off views against the committed constraints, and `make liberty-views`, which times every arc of the top's Liberty views against the routed netlist |
| sky130 reference synthesis | `build/ref/mcf_top.sky130.v` | `synth-ref` | `make compare-ref` (in `make verify`); 68,864 cells and 5,414,273 um2 at the typical corner, of which 16 SRAMs are 4,552,616 um2 |
| run records | `runs/runs.rst`, a record per run, `runs/excerpts/` | none | `signoff run ... --record` writes `runs/signoff.csv`, which each later run compares |

### Closed

- Specification, interface note with the outcome of every meeting of
  requests, review table, reference model, RTL of every unit, and a
  self-checking bench of 12 runs. Mutants and coverage pass their bars at
  both levels: station 93.3% (control 90%), top 86.7% (control 100%); the
  eight survivors change no output at the ports, each with its reason (run
  34).
- Both levels to GDS from a clean checkout, and both sign off. The flow's
  extraction matches sign-off's by corner (run 32), so the ECO aims at
  0.03 ns instead of 1.0 ns, and it repairs slew and capacitance on the
  routed wires (run 44). The register file's read path has a read stage and
  no hold delay cells; hold cells in the top fell from 1,323 to 754 (run
  33), and are 844 on the layout of run 44. The clock trees meet targets
  derived in the plan at each level and flat.
- The technology setup comes from the installed kit: its track grid, its
  dont-use list and its layer map, with TopMetal2 removed (run 42).
- The project's checks pass: scan shift through all 11 chains, four-state
  reset, the sky130 reference against the routed IHP netlists, flat timing,
  the clock report, the strict antenna check of the top's GDS with the
  partitions in it, the hand-off views and their port timing, the top's
  timing views against the routed netlist, the kit check.

### Open

- The technology and cell LEF and the cell Liberty views are the flow
  platform's copies of the kit's (revision 0.1.3), because sign-off reads
  those. The kit's own copies (0.1.4) have other timing tables and via rule
  names, and sign-off could not read a layout made on them (run 42).
- The tree builder put the top's clock root at the middle channel's west
  end, so the clk_core pin carries about 1 mm of wire (0.20 pF), and the
  insertion delay is about 0.4 ns longer than in run 40 (run 44).
- The flow's extraction reads small nets 0.2 to 0.4 fF heavier than
  sign-off's, so it is up to 0.181 ns pessimistic on setup at the slow
  corner of the top (run 44).
- The hand-off SDC is more pessimistic at the outputs than the committed
  constraints by the common-path credit (up to 0.17 ns), and the top's
  abstract closes TopMetal1 over the whole outline (doc/integration.rst).
- Seven of the eight surviving mutants are equivalent by argument, not by
  proof (run 34).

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
| `make verify` | the project's own checks: scan shift, four-state reset, reference comparison, flat timing, clock report at both corners |
| `make signoff` | every level to GDS and the whole sign-off run of each, then every check below, each run even when one before it fails |
| `make antenna-strict` | a stricter copy of the kit's antenna deck, written at build time, on a bad case and then on the top's GDS |
| `make handoff` | the top's GDS, LEF and SPEF for each corner, Liberty and plain SDC for each mode and corner, netlists in `build/handoff`, and their check |
| `make handoff-timing` | every port of the hand-off views timed against the committed constraints on the routed top |
| `make liberty-views` | every arc of the top's Liberty views, by mode and corner, timed against the routed netlist with the hand-off SDC |
| `make sim-hitlist` | the hit-list wrapper of each build on the kit's macro model |
| `make check-kit` | the generated technology setup against the installed kit |

Build results go to `build/`, which is never committed.
