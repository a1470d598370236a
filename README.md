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

## Status

The RTL is frozen at commit 7ead0d9, and the outline with it (see the
design plan, Floorplan, Outline at RTL freeze). Both levels reach GDS from a
clean checkout with `make signoff`, and both sign off: SIGNOFF PASS for
`mcf_station` (run 26, commit 1ac4133) and for `mcf_top` with the stations
by their Liberty views (run 31, commit 5b29768). What is still open is listed below.

| target (specification) | measured | run | commit |
|---|---|---|---|
| clk_core 9.98 ns at slow_1p08V_125C, setup | station +0.774 ns; top +0.573 ns (sign-off, the stations by their Liberty views) | 26, 31 | 1ac4133 (station), 5b29768 (top) |
| hold at the fast corner | station +0.059 ns; top +0.065 ns | 26, 31 | 1ac4133 (station), 5b29768 (top) |
| flat timing through the partitions | passes at slow and fast, func and shift: setup +0.572 ns, hold +0.054 ns (project check, sign-off parasitics) | 31 | 5b29768 |
| trigger word at most 58 cycles after the last hit slot | 56 cycles (bench, workload run) | 26, 31 | 1ac4133 (station), 5b29768 (top) |
| one trigger word per 20-cycle window | 20 cycles | 26, 31 | 1ac4133 (station), 5b29768 (top) |
| about 18,000 cells a partition, 13,000 at the top | 17,783 and 12,261 at the first synthesis (N_SLOTS = 7) | 02, 03 | 50f32bd |
| outline 1.3:1, 52% starting utilization, channels at most 40 um | die 2830.56 x 2177.28 um (1.300:1); 52.5% station, 53.4% top; channels 22.68 um | 31 | 5b29768 |
| static IR drop at most 3% a rail (1.5% a level) | station 0.09%; top 0.06% | 26, 31 | 1ac4133 (station), 5b29768 (top) |
| routing: partitions Metal1 to Metal5, top to TopMetal1 | 0 router violations, 0 DRC markers at both levels | 26, 31 | 1ac4133 (station), 5b29768 (top) |
| requirement 8: sky130 reference and IHP netlists equal | equal over 4,119 cycles of the workload, 203 trigger words and 444 readout words (routed netlists) | 31 | 5b29768 |
| sign-off | station SIGNOFF PASS (28 checks); top SIGNOFF PASS (30 checks) | 26, 31 | 1ac4133 (station), 5b29768 (top) |

Run numbers refer to `runs/runs.rst` and the records beside it.

### Closed

- Specification, interface note and review table (`doc/`), reference model,
  RTL of every unit, self-checking bench (12 runs, under 40 s), mutants and
  coverage at their bars at both levels.
- Both levels synthesized, placed, routed and finished to GDS, and both
  sign off. The project's checks pass: scan shift through all 11 chains,
  four-state reset, the sky130 reference against the routed IHP netlists,
  flat timing, and a strict antenna check of the top's GDS with the
  partitions in it (which sign-off's antenna check cannot see into): no
  marker on the top, 12 on its bad case.

### Open

- The flow reads about 0.5 ns more setup slack than sign-off on the top's
  worst path (the register file's read), as sign-off's extraction gives long
  nets more load, so the top's ECO aims at 1.0 ns; three hold delay cells
  sit on each of that path's read-data inputs (run 31).
- The project's clock report holds the registers' skew to the tree's own
  bound of 0.150 ns and fails: 0.158 ns in the station, 0.243 ns in the top
  and 0.307 ns flat (`signoff/pending`). Sign-off's clocks check passes.
- The register file's and the combiner's landing registers for the router's
  counts and flags stand in the west strip, so those crossings are
  registered at the west end only; timing passes, and fixing them in the
  east strip pulled logic into the channels (run 31).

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
- `signoff/pending`: what sign-off still fails, a row each, with its figure.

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
| `make finish-station finish-top` | both levels through routing (and the top's ECO) to GDS and views |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make sim TEST=workload` | one bench run in the simulator |
| `make verify` | the project's own checks: scan shift, four-state reset, reference comparison, flat timing, clock report |
| `make signoff` | every level to GDS, the whole sign-off run of each, `make antenna-strict` and `make verify` |
| `make antenna-strict` | a stricter copy of the kit's antenna deck, written at build time, on a bad case and then on the top's GDS |
| `make handoff` | the top's GDS, LEF, Liberty for each corner, netlists, SPEF and constraints in `build/handoff` |

Build results go to `build/`, which is never committed.
