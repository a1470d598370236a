Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below was shown with a failing case, and the plan and the
specification carry the fix. Findings R8 to R13 come from a second reading of
the plan and were settled in the specification before the RTL was written.
The last column names the test or run that covers the finding, and says so
where that test does not exist yet.

Findings R14 to R18 come from the review of the clock gating of release 1.2
(design plan, Dynamic power). The reviewer was given the requirements, the
plan, the proposed gates and the power breakdown of run 56, worked the cases
on the RTL of release 1.1 and on simulation copies with the gates, and had no
part in the proposal. The RTL was written while the review ran, and R14
changed it afterwards. The cases below the table showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One station gets one hit a cycle for a window. All lone hits went to lane 0, so list 0 dropped four while list 1 stayed empty, and a dense cell had size 0.
     - serious
     - A per-station toggle sends lone hits to alternate lanes, so a station stores 32 hits a window. Records with unstored hits carry the unstored bit.
     - bench run ``test=lone_hits``
   * - R2
     - In test_mode the partition's reset retime flop became a scan flop, and a 0 shifting through it reset the station.
     - serious
     - test_mode bypasses the partition's retime stage as well as the top's synchronizers.
     - scan shift simulation through every chain with rst_n high, alternating and walking-zero patterns (make verify: 2 station and 9 top chains, 0 mismatches after run 31)
   * - R3
     - Accepts up to 48 windows old were served, and four full events read a region that had been rewritten.
     - serious
     - Served ages 2 to LATENCY + 4 (at most 36), LATENCY 8 to 32, truncation guard at 63, the read port never reads the written region, queue-full accepts dropped and flagged.
     - bench run ``test=accepts``; RTL assertion on the read and write regions
   * - R4
     - The bridge saw a core reset only through a synchronizer, so a short reset could be missed and a write repeated, or the handshake hang.
     - serious
     - The raw rst_n sets a pclk flag at once; any transfer outstanding while it is set ends with an error; the core serves a request only after seeing it low, and refuses requests for 20 cycles after its reset.
     - bench run ``test=reset_apb``
   * - R5
     - The area estimate left out the flops that the plan itself needs, so the 1.3:1 outline needed channels over 40 um.
     - serious
     - Flops at 63.5 um2 and other cells at 10 um2; the outline is fixed after the first scan-inserted synthesis.
     - area report of the first synthesis (run 02), the floorplan check in CI, and the outline at RTL freeze (run 31)
   * - R6
     - The latency table was one edge short on the SRAM read, giving L+57.
     - minor
     - Table recounted; the router feeds its output register directly.
     - bench figure ``trigger_latency`` (56); ``make sim-hitlist`` in both builds
   * - R7
     - The SRAM has no view at fast_1p32V_m40C.
     - minor
     - The fast_1p32V_m55C view stands in, and hold on the macro inputs is padded.
     - fast-corner hold at sign-off with the m55C view (station +0.059 ns, run 26; top +0.065 ns, run 31)
   * - R8
     - rst_n had no input timing, so the frame could start one cycle off from the hit source after some start-ups.
     - serious
     - The release of rst_n is timed at 4.0 ns, and slot 0 of window 0 is defined from the sampling edge.
     - bench run ``test=frame``; input delay on rst_n in the constraints
   * - R9
     - l1a_bx had no mapping to a window, and an orbit is 445.5 windows, so a {window, crossing} reading replays the wrong crossing after the first wrap.
     - serious
     - l1a_bx is the bunch number; a mod-3564 crossing counter from the reset gives the age; LATENCY sets the oldest served age.
     - bench run ``test=orbit``
   * - R10
     - The core-in-reset flag changed asynchronously in front of several bridge flops, which could hang the bus.
     - serious
     - The flag passes a two-flop pclk synchronizer that rst_n does not set; completion waits three edges after the acknowledge.
     - bench run ``test=reset_apb``; crossing check of the top's sign-off run (run 31, passes)
   * - R11
     - A cluster with no stored hit set its group's time spread from 0, and the overflow flag had no bit in the record.
     - serious
     - Each map cell has an unstored bit and the record a 38th bit; size-0 records take no part in the group's times.
     - bench run ``test=clusters``
   * - R12
     - Replay sent station after station took about 49 windows for four full events, so the age guard cut the last one.
     - serious
     - The merge takes a word from any non-empty station each cycle, and the event being served counts as a queue entry.
     - bench run ``test=accepts``
   * - R13
     - The combiner's group was undefined, so a chain of three stations gave different words in the RTL and the model.
     - minor
     - One candidate per station, star groups around a seed, then most stations, largest size and lowest seed station.
     - bench run ``test=clusters``
   * - R14
     - The gates had no budget against the flat skew target or port hold. The station's worst hold slack at the fast corner was 0.074 ns at in_data, and a gated in_data branch 0.074 ns later than the free one breaks it.
     - serious
     - Registers that capture a port stay on the free clock (the station's input registers, the top's input registers, the replay landing registers). Launch registers are gated, and the clock report and port timing at both corners judge them.
     - make clock-report and sign-off of both levels in run 57
   * - R15
     - The reason given for leaving the top's input registers free (a gated branch arrives later) contradicted runs 51 and 52, where gated registers arrived earliest.
     - minor
     - The reason is the one of R14, the hold of a port capture register against the mean arrival.
     - design plan, Dynamic power
   * - R16
     - With the clearing term removed from the enable of rec_data or replay_data, every bench run still passes, because the bench checks no station port, while the station's ports break their zero outside the valid beat.
     - minor
     - A checker bound to each station's and the top's output ports checks every cycle of every bench run.
     - ``make port-checks``, which fails on each of its three RTL mutants
   * - R17
     - The proposal cited a power breakdown that had not been recorded.
     - minor
     - Run 56 was recorded before the gates were committed.
     - run 56
   * - R18
     - The plan listed the gated groups twice without reconciling them, and the read_data gate needed a new flop or wrapper port that the proposal did not specify.
     - minor
     - The plan's list of gated groups points to Dynamic power. read_data stays free, since the wrapper's ports are fixed by its own testbench.
     - design plan, Test and clock gating; ``make sim-hitlist``

Cases of the release 1.2 review that showed no fault, each worked on the
RTL and on simulation copies with the gates, 12 bench runs and two more
random seeds with every port equal to release 1.1 in every cycle:

- an enable in the cycle of the core reset and of the top's reset, and in
  the first cycle after each;
- an accept in the first cycle after the reset;
- scan shift, where scan_en holds every gate open, and capture, where a
  gated register loads under its functional enable;
- replay in the slots that a re-read leaves free, on both lanes;
- read data behind an idle read port, which the totals and the replay unit
  take only with their return flags;
- the sweep's slot state at slot 0, the wrap (slot 18) and the resolve
  (slot 19), prev_label at slots 0 and 17, and the map fields at the wrap;
- rec_data over two beats, and trig_word in consecutive windows;
- lane_data of a lane whose only hit is illegal;
- the enables' own timing at the slow corner (at least 2.08 ns of slack on
  release 1.1's paths into them).
