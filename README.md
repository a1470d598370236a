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

![The routed top level of run 66, release 1.4: four station partitions between the west strip (router) and the east strip (combiner, accept queue, readout, registers)](doc/images/mcf_top.png)

## Release 1.4

This is release 1.4 of the block. It mends the replay of a full queue of
full events. At full occupancy the readout asked the stations for an event
only at its header, so every event lost 10 to 17 cycles before its first
word, and the last of four full events served at the oldest age, 36
windows, was cut by the age guard (truncated flag set, TRUNCATED counting
it). The merge now asks each station for the next queued event as soon as
the station has ended its replay of the event being sent (interface note,
Readout stream; design plan, Replay budget). The four events then leave
whole, the last trailer 64 windows after its window. The register
STATION_MASK (0x014) of release 1.3 is part of the RTL.

The stations are release 1.2's, unchanged: the same RTL, scripts and
layout, and `make check-start` compares the station's DEF with release
1.2's. The top is built again by the whole flow, from synthesis to GDS, and
is signed off without a frozen section. Its clock tree is built of
sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 alone, with leaves at 60 ps
of slew, and its ECO stage balances and trims the tree by the flat clock
skew of the top and the stations together (design plan, Clock
distribution). Release 1.3 had made the station
mask by ECO on release 1.2's routed top. That ECO's scripts and patch stay
in `eco/` and `tools/eco.mk`, outside the build and CI, and run at commit
dd9e83d.

Where events queue, this part sends them sooner than release 1.3, release
1.2 and the production sky130 part, and may take an event's words from the
stations in another order. The events, headers, trailers and hit words are
the same, apart from the events that those parts cut (interface note,
Readout stream). Against a sky130 reference of its own RTL the routed
netlists agree cycle for cycle, as requirement 8 asks.

Sign-off (run 66): `mcf_station` passes 29 checks and `mcf_top` 31, each
SIGNOFF PASS with `--record`, the top with the stations by their Liberty
views and its levels check reading the station's run. `signoff/pending`
holds no row. `signoff run --release`, each level with its own `--out`,
gives SIGNOFF PASS at both levels: the station with 30 checks passed, the
top with 32 (excerpt 66_release.txt). Every project check passes on this
layout, the clock report among them (flat skew 0.265 ns at the slow corner
and 0.113 ns at the fast one, against the design plan's 0.30 and 0.15 ns).
A fresh clone of commit a8cbf81, with an empty build folder and HOME, ran
`make signoff` in 43 minutes: DEFs identical to run 66's, both levels
SIGNOFF PASS, every project check passed, exit 0 (excerpt
66_fresh_clone.txt). Run 67 rebuilt
the same layout (`make signoff` at b53dac3, from an empty build folder,
DEFs identical) with the orbit run's accepts of the current and next
crossing in every slot and two more sign-off faults: both levels SIGNOFF
PASS, the station with 30 checks and the top with 32, the record check
comparing with run 66's figures, every project check passed, exit 0
(excerpts 67_signoff_station.txt, 67_signoff_top.txt, 67_checks.txt);
`signoff run --release` at 82b9686, each level with its own `--out`,
gives SIGNOFF PASS at both levels, with 30 and 32 checks (excerpt
67_release.txt). A fresh clone of commit 7e5b93c, with an empty build
folder and HOME, ran `make signoff` in 63 minutes: DEFs identical to run
66's, both levels SIGNOFF PASS, every project check passed, exit 0
(excerpt 67_fresh_clone.txt). The block is signed off on that run. The
figures below are run 66's, which run 67 repeats.

| target (specification) | measured | run | commit |
|---|---|---|---|
| clk_core 9.98 ns at slow_1p08V_125C, setup | station +1.090 ns; top +0.976 ns (sign-off, the stations by their Liberty views) | 66 | 7ba9267 |
| hold at the fast corner | station +0.082 ns; top +0.030 ns | 66 | 7ba9267 |
| flat timing through the partitions | passes at slow and fast, func and shift: setup +0.974 ns and hold +0.058 ns between registers, hold +0.024 ns with the ports (project check, sign-off parasitics) | 66 | 7ba9267 |
| trigger word at most 58 cycles after the last hit slot | 56 cycles (bench, workload run) | 66 | 7ba9267 |
| one trigger word per 20-cycle window | 20 cycles | 66 | 7ba9267 |
| replay of every served accept whole at design occupancy | four full events at age 36 with every lane full: whole, last trailer 64 windows after its window (bench, accepts run) | 66 | 7ba9267 |
| about 18,000 cells a partition, 13,000 at the top, 85,000 placed in all | 17,261 and 13,005 at synthesis, 82,049 flat; 22,317 and 18,398 placed | 66 | 7ba9267 |
| outline 1.3:1, 52% starting utilization, channels at most 40 um | die 2830.56 x 2177.28 um (1.300:1), release 1.2's outline and pins | 31, 66 | 7ead0d9 (outline) |
| static IR drop at most 3% a rail (1.5% a level) | station 0.07% (0.85 mV); top 0.10% (1.21 mV) | 66 | 7ba9267 |
| routing: partitions Metal1 to Metal5, top to TopMetal1, TopMetal2 free | 0 router violations, 0 DRC markers at both levels; no shape on TopMetal2 (hand-off check) | 66 | 7ba9267 |
| clock skew and offset within the plan's targets (0.30 ns slow, 0.15 ns fast), no trim | skew: station 0.192 / 0.066 ns, top 0.140 / 0.113 ns, flat 0.265 / 0.113 ns; top against stations -0.097 / +0.012 ns (project's clock report, sign-off parasitics) | 66 | 7ba9267 |
| requirement 8: sky130 reference and IHP netlists equal | equal over 4,119 cycles of the workload, 203 trigger words and 444 readout words, against a reference of the same RTL at STATION_MASK 0 and with station 1 masked (routed netlists); against release 1.0's RTL the trigger words equal cycle for cycle and the readout event for event | 66 | 7ba9267 |
| the top's Liberty views against the routed netlist | 1892 arcs a mode and corner, largest difference 6.0 ps (`make liberty-views`) | 66 | 7ba9267 |
| power on the workload | 69.04 mW, sign-off's figure, station 14.04 mW; about 88.8 mW with the SRAMs' per-access estimate (integration notes, Power) | 66 | 7ba9267 |
| sign-off | station SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks); `--release` SIGNOFF PASS at both levels (30 and 32 checks) | 66 | 7ba9267 |

Run numbers refer to `runs/runs.rst` and the records beside it. Release 1.3
is commit dd9e83d (run 64), release 1.2 is commit 5434d90 (design,
constraints and flow of e4a7973, runs 59 to 61), release 1.1 is commit
7d9a2fc (runs 50 and 54) and release 1.0 is commit 53e01d5 (run 44). To
rebuild one of them, check out its commit in a fresh clone and run `make
signoff`.

The statement of work's 85,000 placed cells matches the synthesized count
(82,049 flat). The layout adds repair buffers, clock tree cells, hold delay
cells, tie cells, port buffers and antenna diodes (cell breakdown, run 56
for release 1.1). Fill and tap cells are not counted.

### Deliverables

Each is built by make from a clean checkout; `make signoff` builds them all
and runs every check below.

| deliverable | path | make target | checked by |
|---|---|---|---|
| IHP technology setup, generated from the installed kit | `flow/kit/make_kit.tcl`, writes `build/kit/` | `kit` (every flow target needs it) | `make check-kit`: the setup and both sign-off configurations against the kit item by item, after copies that drop TopMetal1, take the flow platform's track script or read its 0.1.3 cell views have failed |
| memory and clock-cell map | design plan, Memory and clock cell map; `rtl/ihp/`, `rtl/sky130/`, `rtl/sync_cell.v` | none | `make sim-hitlist`: each build's hit-list wrapper on the kit's macro model gives read data two edges after the address (3,740 reads each) |
| routed partition: database, DEF, netlist, SPEF by corner, GDS, LEF and Liberty by corner | `build/pnr/mcf_station/final.*`, `final/` | `finish-station` | `make signoff-station` (sign-off), `make check-start` (its DEF against release 1.2's digest) |
| routed top: database, DEF, netlist, SPEF by corner, GDS | `build/pnr/mcf_top/final.*` | `finish-top` | `make signoff-top` (sign-off), `make antenna-strict`, `make verify` |
| hand-off views: GDS, LEF, SPEF by corner, Liberty and SDC by mode and corner, netlists | `build/handoff/` | `handoff` | the views' own check (run by `make handoff`), `make handoff-timing`, which times every port of the hand-off views against the committed constraints, and `make liberty-views`, which times every arc of the top's Liberty views against the routed netlist |
| sky130 reference synthesis | `build/ref/mcf_top.sky130.v` | `synth-ref` | `make compare-ref` and `make compare-ref-mask` (in `make verify`) |
| run records | `runs/runs.rst`, a record per run, `runs/excerpts/` | none | `signoff run ... --record` writes `runs/signoff.csv`, which each later run compares |

### Closed

- Specification, interface note with the outcome of every meeting of
  requests, review table, reference model, RTL of every unit, and a
  self-checking bench of 12 runs with five more station mask runs, the port
  checks and the wrap bench. Mutants and coverage pass their bars at both
  levels (run 67).
- The replay of a full queue of full events at the oldest served age, with
  every lane full in every window: four whole events, and the bench fails
  any truncated trailer of a served accept. It fails on release 1.3's RTL
  and on a fault that asks only at the header (sign-off's faults check).
- The window timer's crossing and bunch number in every slot: the orbit
  run ends with an accept of the current and one of the next crossing in
  each of the 20 slots, out of range, whose headers fail the run on each of
  14 copies of the timer with one of its seven crossing steps one slot late
  or early; the orbit run before it passed all 14 (run 67). Sign-off's
  faults check holds the bench to the step at slot 13, late and early.
- The station mask, specified in the interface note and reviewed (design
  review, R19 to R25).
- Mutants 94 and 105 of the station, which no bench can catch, are proved
  equal to the station's RTL from a reset by the equivalence checker (`make
  eq-mutants`), which fails on a mutant that the wrap bench catches.
- The synthesized top is proved equal to its RTL, the stations as black
  boxes (`make eq-top`, in `make signoff`), and sign-off's register check
  lists as retimed only the combiner's match and group registers.
- The integration notes give the chip team the SRAMs' per-access estimate
  of the block's power beside sign-off's figure.
- The project's checks pass on this layout (run 66): scan shift through all 11 chains (station 4,661 bits,
  top 27,315 bits, 0 mismatches), four-state reset, the sky130 references
  against the routed netlists (0 of 4,119 cycles differing at STATION_MASK 0
  and with station 1 masked, and against release 1.0's RTL the trigger
  words cycle for cycle and 444 readout words by event), the port checks,
  the wrap bench, flat timing, the strict antenna check (0 markers, 12 on the
  bad case), the hand-off views and their port timing, the top's timing
  views against the routed netlist, the kit check, the station start check,
  `make eq-top`, `make eq-mutants` and the clock report at both corners.

### Open

- Mutant 91 of the top's draw survives: it loads a station's replay window
  and crossing at the trailer as well, which the next header loads with the
  same values, and the stations read them only with a request. No bench can
  catch it. It is equivalent by argument only: a proof with the stations
  inside gave no answer in 853 s (run 65).
- At the worst case, four full events at age 36 with every lane full, the
  last reads come in the last replay slots before the age guard, a margin of
  one frame (design plan, Replay budget). The sweep of the accept slot that
  measured it used a copy of the RTL with prints, outside the tree.
- The mask point cannot be pinned from the ports to one edge: a copy of the
  RTL that takes the mask a few edges early passes every run (design
  review, R25).
- Sign-off's mutants were not drawn over the changed modules alone in this
  release (`make mutants-changed` was not run; run 62 drew over release
  1.3's and failed its bars on the stations' modules, which sign-off cannot
  keep out).
- The block's power on the workload is 69.04 mW against release 1.3's
  65.60 mW, since more events leave within the workload run and the top's
  clock tree of larger buffers draws 1.18 mW more than the tree builder's
  own choice of cells (integration notes, Power). Sign-off's power takes each SRAM at about half of its
  per-access estimate.
- The drive include of the project's own benches (tests/mcf_drive.svh)
  puts plan cycle f on the pins at the edge that the design and the model
  take as frame cycle f - 1. The wrap bench plans one cycle late to allow
  for it, and the other benches were not changed (run 59).
- The flow's extraction reads less setup slack than sign-off's at the
  top's slow corner: 0.058 ns less on run 66, up to 0.285 ns on earlier
  layouts (design plan). The top's abstract closes TopMetal1 over the whole
  outline, and no chip router has been tried on it.
- The ECO stage moves a late clock leaf and its single register beside the
  branch's driver without timing the move. It moved none on run 66, but in
  a trial whose tree also used inverters of drive 4 to 16 one such move left
  a register 1.0 ns late (run 66 record).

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
| `.ci/run` | the test command: sign-off's function checks of both levels (lock, design, bench, coverage and mutants), both levels through placement, equivalence of the placed station, floorplan and early sign-off checks; 722 s in a fresh clone of 7e5b93c with an empty HOME (run 67), within its aim of 20 minutes |
| `make synth-station synth-top` | IHP synthesis of both levels |
| `make synth-ref` | sky130 reference synthesis of the whole design |
| `make place-station place-top` | both levels through detailed placement |
| `make finish-station finish-top` | both levels through routing and the ECO stage to GDS and views |
| `make check-start` | the station's routed DEF against release 1.2's digest |
| `make eq-top` | proof that the synthesized top equals its RTL, the stations as black boxes |
| `make eq-mutants`, `make mutants-changed` | proofs of the station's two surviving mutants; sign-off's mutants drawn with the top modules unchanged since release 1.2 kept out (not part of `make signoff`) |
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
