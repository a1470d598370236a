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

![The routed top level of run 54: four station partitions between the west strip (router) and the east strip (combiner, accept queue, readout, registers)](doc/images/mcf_top.png)

## Release 1.1

This is release 1.1 of the block. Both levels are built and signed off on
the installed kit's own cell views (revision 0.1.4), which the setup and
both sign-off configurations read. Its design, constraints and flow are
those of commit d3d30c4 (RTL unchanged since 3864e2c, bench unchanged since
release 1.0). Both levels sign off on the layouts that they build: SIGNOFF
PASS for `mcf_station` (29 checks, run 50) and for `mcf_top` (30 checks, the
stations by their Liberty views, run 54), and every project check passes
(run 54). A fresh clone of commit d3d30c4 rebuilt both levels with `make
signoff` in 41 minutes to the same layouts and figures, with every check
passing, and both levels then passed `signoff run --release` (run 55).

| target (specification) | measured | run | commit |
|---|---|---|---|
| clk_core 9.98 ns at slow_1p08V_125C, setup | station +0.712 ns; top +0.939 ns (sign-off, the stations by their Liberty views) | 50, 54 | d3d30c4 |
| hold at the fast corner | station +0.069 ns; top +0.079 ns | 50, 54 | d3d30c4 |
| flat timing through the partitions | passes at slow and fast, func and shift: setup +0.714 ns, hold +0.077 ns between registers (project check, sign-off parasitics) | 54 | d3d30c4 |
| trigger word at most 58 cycles after the last hit slot | 56 cycles (bench, workload run) | 54 | d3d30c4 |
| one trigger word per 20-cycle window | 20 cycles | 54 | d3d30c4 |
| about 18,000 cells a partition, 13,000 at the top, 85,000 placed in all | 17,671 and 12,904 at synthesis, 83,588 flat; 23,064 and 19,389 placed, 111,645 flat (see below) | 50, 54 | d3d30c4 |
| outline 1.3:1, 52% starting utilization, channels at most 40 um | die 2830.56 x 2177.28 um (1.300:1); partition 2561.28 x 525.42 um; 52.4% station, 53.9% top at the start (floorplan check); channels 22.68 um | 31, 52 | 7ead0d9 (outline), a98ddb9 |
| static IR drop at most 3% a rail (1.5% a level) | station 0.09% (1.07 mV); top 0.11% (1.35 mV) | 50, 54 | d3d30c4 |
| routing: partitions Metal1 to Metal5, top to TopMetal1, TopMetal2 free | 0 router violations, 0 DRC markers at both levels; no shape on TopMetal2 (hand-off check) | 50, 54 | d3d30c4 |
| clock skew and offset within the plan's targets (0.30 ns slow, 0.15 ns fast) | skew: station 0.140 / 0.063 ns, top 0.228 / 0.081 ns, flat 0.259 / 0.145 ns; top against stations +0.081 / -0.077 ns | 54 | d3d30c4 |
| clk_core pin drives one buffer beside it | 25.8 um of wire to a sg13g2_buf_16, 0.019 pF in all at the slow corner (release 1.0: 1,339 um, 0.174 pF); pclk 16.1 um, 0.017 pF (242 um, 0.050 pF) | 54 | d3d30c4 |
| the top's Liberty views against the routed netlist | 1892 arcs a mode and corner, largest difference 5.6 ps (`make liberty-views`) | 54 | d3d30c4 |
| flow slack against sign-off's, 100 worst endpoints | the flow never reads more than 19 ps above sign-off; up to 0.140 ns below on setup at the slow corner | 50, 54 | d3d30c4 |
| technology setup from the installed kit, TopMetal2 removed and nothing else | the kit's cell views, track grid, dont-use list, layer map and layer estimates; sign-off reads the same views (`make check-kit` passes) | 47 | d6959d4 |
| requirement 8: sky130 reference and IHP netlists equal | equal over 4,119 cycles of the workload, 203 trigger words and 444 readout words (routed netlists) | 54 | d3d30c4 |
| power on the workload | station 17.11 mW; top 81.42 mW with four stations | 50, 54 | d3d30c4 |
| sign-off | station SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks) | 50, 54 | d3d30c4 |

Run numbers refer to `runs/runs.rst` and the records beside it.

The statement of work's 85,000 placed cells matches the synthesized count
(83,588 flat). Over four stations and the top, the layout adds 20,397
repair buffers, 4,701 clock tree cells, 3,297 hold delay cells, 2,196 tie
cells, 1,473 port buffers, 1,194 antenna diodes, 1,259 cells rebuilt by
repair and 58 reset tree buffers and lockup latches, and keeps 6,518 fewer
of the synthesized logic cells, most of them buffers (cell breakdown, runs
50 and 54). Fill and tap cells are not counted.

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

### Changes from release 1.0

Release 1.0 is commit 53e01d5 (layouts of run 44). To rebuild it, check out
that commit in a fresh clone and run `make signoff`. It read the flow
platform's copies of the cell views (revision 0.1.3).

| figure | release 1.0 (run 44) | release 1.1 (runs 50, 54) |
|---|---|---|
| cell views | platform copies, 0.1.3 | kit's own, 0.1.4 |
| station setup / hold | +0.975 / +0.053 ns | +0.712 / +0.069 ns |
| top setup / hold | +1.258 / +0.068 ns | +0.939 / +0.079 ns |
| flat setup / hold between registers | +0.975 / +0.106 ns | +0.714 / +0.077 ns |
| placed cells, station / top | 22,893 / 18,706 | 23,064 / 19,389 |
| hold delay cells, station / top | 428 / 844 | 442 / 1,529 |
| power, station / top | 17.23 / 81.48 mW | 17.11 / 81.42 mW |
| clk_core pin wire and load (slow) | 1,339 um, 0.174 pF | 25.8 um, 0.019 pF |
| top clk_core insertion, slow / fast mean | 2.884 / 1.166 ns | 2.809 / 1.195 ns |
| flat skew, slow / fast | 0.208 / 0.129 ns | 0.259 / 0.145 ns |

- The setup and sign-off read the kit's own technology LEF, cell LEF,
  Liberty, GDS and CDL netlist (run 47). Release 1.0 had taken sign-off's
  failure to read the kit's layout as a limit of sign-off; the sign-off
  configurations now name the views under `[platform]` and `[[corner]]`.
- A root buffer beside each clock pin takes the pin's load (run 47).
- Port buffers stand beside their pins and are kept from repair, after the
  timing view check found two inputs buffered 1 mm away (run 47).
- The global route stage reads the constraints again on the global routes'
  wires, so that the port budgets count from the right register (run 49).
- The top's ECO repairs output hold with the common-path credit that the
  hand-off constraints cannot give (run 51), buffers early clock leaves on
  the extracted wires and balances the stations against both corners
  (run 52), and then makes clock drivers smaller, a measured step at a time,
  ahead of the top's registers that arrive first at the fast corner (run 54).
- The top's timing views are written for each mode and checked arc by arc
  against the routed netlist (run 46).

### Closed

- Specification, interface note with the outcome of every meeting of
  requests, review table, reference model, RTL of every unit, and a
  self-checking bench of 12 runs. Mutants and coverage pass their bars at
  both levels: station 93.3% (control 90%), top 86.7% (control 100%); the
  eight survivors change no output at the ports, each with its reason (run
  34).
- Both levels to GDS from a clean checkout on the kit's own cell views, and
  both sign off. The flow's extraction matches sign-off's by corner, so the
  ECO aims at 0.03 ns, and it repairs slew and capacitance on the routed
  wires.
- The technology setup comes from the installed kit: its cell views, track
  grid, dont-use list, layer map and layer estimates, with TopMetal2 removed
  (runs 42 and 47).
- The project's checks pass: scan shift through all 11 chains, four-state
  reset, the sky130 reference against the routed IHP netlists, flat timing,
  the strict antenna check of the top's GDS with the partitions in it, the
  hand-off views and their port timing, the top's timing views against the
  routed netlist, the kit check, and the clock report's skew and offset
  targets at both corners, at each level and flat (run 54).

### Open

- The flat skew at the fast corner meets its target by 5 ps (0.145 ns, run
  54), and only after the ECO's trim of the top's clock drivers. Its cause
  stays in the tree: the stations' own tree scales to 0.465 of its slow
  delay at the fast corner on the 0.1.4 views against the top's 0.424, and
  stations 2 and 3 hang on a 1.5 mm wire that stations 0 and 1 do not have.
- The top has 1,529 hold delay cells against 844 in release 1.0, and the
  cause was not found in full (runs 52 and 54).
- pclk's tree has 0.246 ns of skew at the slow corner (0.128 ns in release
  1.0); the plan sets no pclk target.
- The flow's extraction reads small nets 0.2 to 0.4 fF heavier than
  sign-off's, so it is up to 0.140 ns pessimistic on setup at the slow
  corner of the top (runs 52 and 54).
- The hand-off SDC is more pessimistic at the outputs than the committed
  constraints by the common-path credit (up to 0.20 ns at the slow corner),
  and the top's abstract closes TopMetal1 over the whole outline
  (integration notes, Constraints and Open).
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
| `make check-kit` | the generated technology setup and the views that both sign-off configurations name, against the installed kit |

Build results go to `build/`, which is never committed.
