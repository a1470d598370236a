65: the readout asks ahead, and the top is built by the whole flow (release 1.4)
================================================================================

At full occupancy the readout asked the stations for an event only in the
cycle of its header, and a header followed the previous trailer. Every event
then waited for the request to reach the stations, for a replay slot (the
re-read takes slots 0 to 15 of each frame) and for the SRAM read, the word
filter, the station's queue and port and the merge's landing register
before its first word. With four full events served at 36 windows, the
fourth was still reading when its window reached 63 windows of age, and the
guard cut it. The bench had let a truncated event pass from 63 windows on,
and its case of four full events stopped the traffic three windows after the
accepted ones, so the replays had every read slot.

Fix
---

- RTL (10a7e9c): a station that has raised replay_done for the event being
  sent is asked at once for the queue's second entry, if it is in range;
  the next header asks only the stations not yet asked. The merge's buffer
  entries carry their event's parity, which turns with the station's
  replay_done as it lands, so the merge takes only the words of the event
  being sent, and a replay_done of the next event is kept until its header.
  The accept queue gives its second entry. The two assertions that a random
  start had tripped before the first reset (the replay buffer never
  overflows, the combiner's record beats are aligned, a masked station
  allowed) are back, gated on the first reset.
- Bench (82c2315, e9e2892): any truncated trailer of a served accept fails,
  with its hits compared in full. The accepts run keeps every lane full (two
  hits of each station in slots 0 to 15 of every window, one crossing)
  until the four trailers have left.
- The station mask patch of release 1.3 is applied to the sources
  themselves (1816873), and the top is built by the whole flow.

The accepts run's full queue, four accepts in slots 16 to 19 of window 246
for crossing 7 of window 210 (age 36, LATENCY 32), cycles after the first
accept:

====================== ============================ ============================
figure                 release 1.3 RTL              release 1.4 RTL
====================== ============================ ============================
headers                5, 153, 301, 441             5, 153, 283, 421
trailers               152, 300, 440, 572           152, 282, 420, 560
fourth event           truncated, 120 of 128 hits   whole, 128 hits
TRUNCATED              1                            0
last trailer           65 windows after its window  64 windows after its window
bench                  BENCH FAIL (11 mismatches)   BENCH PASS
====================== ============================ ============================

The run was also made with the four accepts in each of slots 0 to 16
(``+full_queue_slot=N``), with a copy of station_replay.v that prints every
read issued at 61 windows of age or more. In all 17 the events were whole,
the last trailer left 560 to 576 cycles after the first accept and 64
windows after its window, and the last 8 reads (one a lane) came in the
replay slots of the 62nd window of age, the last ones before the guard. The
copy with the print is not in the tree. With seeds 2 to 4 the figures were
those of seed 1.

Layout
------

The top was synthesized from the changed RTL (13,005 cells, 3,401
registers) and built by the flow from floorplan to GDS. The station is
release 1.2's, rebuilt from its unchanged sources, and its DEF equals
release 1.2's digest (``make check-start``).

The first layout failed sign-off's clocks check: 51 clock pins over 150 ps
of slew at the typical corner, worst 323 ps at
u_combiner.first_best[70]. The ECO stage had put sg13g2_buf_2 leaf buffers
ahead of seven early leaves of gated clocks, whose drivers are inverters
(sg13g2_inv_8 and sg13g2_inv_16), because it copies the driver's master
only for buffers; the leaves spread over 118 to 396 um. It now takes the
buffer of the inverter's drive (51564ba). The clocks check then passed and
the flow's flat skew at the fast corner fell from 0.164 to 0.126 ns.

The hand-off views of that layout read -0.006 ns of hold at trig_word[0]
at the fast corner, without the common-path credit (0.082 ns there). The
ECO stage repairs output hold against constraints/mcf_top.eco.sdc, whose
minimum output delay of -0.06 ns, with the 0.03 ns margin, no longer covered
the credit and the flow's optimism against sign-off's extraction. At -0.09
ns the stage added 54 hold buffers and the views read +0.024 ns
(trig_word[50]). That is this run's layout.

Clock skew
----------

The project's clock report reads a flat skew of 0.154 ns at the fast corner
on sign-off's parasitics, 4 ps over the design plan's target of 0.150 ns
(0.275 ns at the slow corner, target 0.30 ns). The stations' earliest
registers arrive at 1.029 ns and the top's latest at 1.183 ns. The top's own
skew there is 0.122 ns (release 1.2: 0.088 ns): its latest registers hang on
leaves behind the inverters of gated clocks (the router's lane 3 data, the
register file's slot overflow counters) and on sg13g2_buf_2 leaves of the
hit input registers, 69 leaves within 23 ps of the latest. The ECO stage's
trim makes only the top's earliest register later, and its flat figure
takes the top's earliest register as the low end, so on the flow's
extraction it read 0.126 ns and did nothing.

One change was tried and not kept: a step after the trim that made one
driver on the clock path of the top's latest register at the fast corner
one size larger, with the stations' earliest registers (pin arrival and the
view's smallest clock tree path) in the flat figure. On the flow's
extraction that figure read 0.199 ns, 45 ps above the clock report, and the
step sized up two drivers of one gated tree; the clock report then read
0.158 ns, since the top's latest register moved to another leaf. The miss
stays open.

Both levels pass sign-off with ``--record`` (top 549a539, station
3a16ec5; the station's record was run again, since the first one's
runs/signoff.csv was reverted by mistake before it was committed), and
``signoff run --release``, each level with its own ``--out``, gives
SIGNOFF PASS at both: the station with 30 checks, the top with 32 (excerpt
65_release.txt).

Sign-off figures (``--record``, commit 549a539), against release 1.3's
top of run 64:

========================================== ============================= =============================
figure                                     run 64 (release 1.3)          run 65 (release 1.4)
========================================== ============================= =============================
top verdict                                SIGNOFF OPEN, 31 passed,      SIGNOFF PASS, 31 passed
                                           levels open
station verdict                            SIGNOFF OPEN, 30 passed,      SIGNOFF PASS, 29 passed
                                           frozen open
top cells at synthesis / placed            12,817 / 17,992               13,005 / 18,681
top setup slow / hold fast                 +0.255 / +0.036 ns            +0.684 / +0.027 ns
worst setup path                           request_address[6] to         hit_data_q[59] to
                                           read_data[1]                  u_router.g_lane[5].data[5]
worst hold path                            n/a                           hit_data[99] to
                                                                         hit_data_q[99]
flat setup / hold                          +0.254 / +0.030 ns            +0.683 / +0.033 ns
skew top, slow / fast                      0.158 / 0.108 ns              0.241 / 0.122 ns
skew flat, slow / fast                     0.273 / 0.139 ns              0.275 / 0.154 ns
power, block / station / top cells         65.60 / 13.51 / 11.55 mW      67.84 / 14.04 / 11.68 mW
IR drop, top                               0.09% (1.13 mV)               0.12% (1.47 mV)
wire length, top                           1.873 m                       1.947 m
hand-off port hold, fast, no credit        +0.0007 ns (trig_word[59])    +0.024 ns (trig_word[50])
========================================== ============================= =============================

The station's figures are release 1.2's but for power (14.04 mW against
13.51 mW, see Power) and its IR drop (0.071%, 0.852 mV). Its DEF's digest
is b27c4ca89dfbf1c05f50dd3467bf8a51, release 1.2's, and the top's is
3a5c85f7735116c8c1e774e53562f75f.

Sign-off settings
-----------------

- Both levels are signed off without a frozen section, and the station's
  'tool:' row is gone from signoff/pending.
- The top's retimed list was ``u_combiner.*``. Without it, sign-off's rtl
  check on this layout found 55 registers unmatched or different
  (u_combiner.match, match_next, group_count, group_members and
  group_size) and left u_combiner.clusters[0] to [3] undecided. Those five
  registers are now the list; the clusters rest on sign-off's 20,000
  random cycles, as its note says. ``make eq-top`` proves the synthesized
  top equal to the RTL with the stations as black boxes, and ``make
  signoff`` runs it.
- Deliberate faults of the top: the mask ignored, a readout that asks only
  at the header (tests/faults/no_request_ahead.patch), both failing the
  bench, and one mask gate tied off in the routed netlist, failing equiv.
  The last fault's script stopped on this layout, since the gate takes the
  mask through two inverters; it now follows buffers and inverters back to
  the mask register (b330025).
- The top's goal of release 1.2's power within 1% was the ECO's and is
  gone; the trigger latency goal stays.

Mutants
-------

The station's draw lost survivor 97 (new_b[3] stuck at 0 in the label
step) once the accepts run changed, since its random hits had caught it by
chance. The clusters run now has two windows in which the second new
component of a column pair takes slot 3 and seeds the trigger word; the
mutant fails both. The station's other survivors (18, 26, 30, 94, 105) are
those of runs 34 and 59.

The top's draw has a new survivor, 91: ``!send_header && !send_trailer``
stuck at 1 in the update of a station's replay window and crossing. It
loads the next event's window and crossing at the trailer as well, and the
header in the next cycle loads the same values, since that entry is then
the head. The stations take the window and crossing only with a request,
which the mutant does not raise, so no port changes. No bench can catch it.
A proof was tried: with the stations as black boxes the mutant differs at
their pins by construction, and with the stations inside (the whole RTL
against the mutant's synthesis, from a reset) the equivalence checker gave
no answer within its 853 s share (exit 2). It stays listed as a survivor,
equivalent by argument only. Survivors 16 and 19 are those of run 34.

Power
-----

The block reads 67.84 mW on the workload, against 65.60 mW for release
1.3: the station 14.04 mW (13.51) and the top's cells 11.68 mW (11.55). The
workload run ends at a fixed cycle. With a copy of station_replay.v that
counts reads, the run gave 60 events and 5,142 replay reads with this RTL,
and 51 events and 4,359 reads with release 1.3's, so the SRAMs and the
replay logic do more work in the same time (station macro power 5.57 mW
against 5.17 mW).

Checks
------

The project's checks on this layout (excerpt 65_checks.txt), each with exit
0 but verify: check-start (the station's DEF against release 1.2's digest),
eq-top, eq-mutants, antenna-strict (0 markers on the top's GDS, 12 on the
bad case), handoff, handoff-timing (worst port hold +0.024 ns at
trig_word[50], fast corner, without the credit), liberty-views (largest
difference 5.9 ps), sim-hitlist, port-checks, sim-wrap and check-kit. In
verify, scan shift (station 4,661 bits, top 27,315 bits, 0 mismatches),
four-state, compare-ref and compare-ref-mask (0 of 4,119 cycles differing),
compare-ref-1.0 (trigger words cycle for cycle, 444 readout words by event,
0 differing) and flat timing at both corners in both modes passed, and the
clock report failed on the flat skew at the fast corner as given above.
Flat timing reads +0.683 ns of setup and +0.033 ns of hold between
registers; with the ports it reads -0.003 ns of hold at the fast corner,
since the flat run counts port budgets from the mean arrival of both
levels' registers, which the check leaves to sign-off (+0.027 ns).

The bad inputs of the new and changed checks were run once: check-start
with a wrong digest fails, compare-ref-1.0 with ro_data[3] inverted fails
(444 of 444 words differ), and the bench fails on the fault that asks only
at the header (sign-off's faults check, passed).

CI (.ci/run with coverage at both levels) ran in a fresh clone of fa40971
with an empty HOME in 517 s, 8 steps passed, beside other jobs on the
machine.

Fresh clone
-----------

``make signoff`` in a fresh clone of 3a16ec5, with an empty build folder
and HOME, took 2,538 s and ended with exit 2. Both DEFs are identical to
this run's, both sign-off runs gave SIGNOFF PASS with their record checks,
and every project check passed but verify, whose clock report misses the
flat skew target at the fast corner as above (excerpt
65_fresh_clone.txt).

Not done or open
----------------

- The flat clock skew at the fast corner misses the plan's target by 4 ps,
  so ``make signoff`` exits 2.
- Survivor 91 of the top has no proof.
- ``make mutants-changed`` was not run.
- The replay margin at the worst case is one frame: the last reads come in
  the last replay slots before the guard.
- The sweep over accept slots used a copy of the RTL with prints, outside
  the tree.
