Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below was shown with a failing case, and the plan and the
specification carry the fix. Findings R8 to R13 come from a second reading of
the plan and were settled in the specification before the RTL was written.
The last column names the test or run that covers the finding, and says so
where that test does not exist yet.

Findings R19 to R25 come from the review of the station mask of release 1.3
(interface note, Station mask). The reviewer was given the requirements, the
plan and the proposal (the register, its crossing into clk_core through the
bridge handshake, the mask at the combiner's landing registers and the point
at which a window takes it), worked the cases below on the changed RTL with a
bench of its own, and had no part in the proposal. R25 came from writing the
reference model. Release 1.3's ECO was scripted after the review and took
R22 and R23 into account.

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
     - bench run ``test=orbit``, whose accepts of the current and of the next crossing in each of the 20 slots fail it when the crossing steps one slot late or early at any of its seven steps (run 67); two sign-off faults step it at slot 14 and at slot 12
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
     - The merge takes a word from any non-empty station each cycle, and the event being served counts as a queue entry. From release 1.4 it also asks each station for the next queued event as soon as the station has ended the event being sent, since at full occupancy every event had lost 10 to 17 cycles and the fourth was still cut.
     - bench run ``test=accepts``: four full events at age 36 with every lane full until their trailers have left, and any truncated trailer of a served accept fails (it fails on release 1.3's RTL)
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
   * - R19
     - The bench run ``registers`` on the changed RTL read 0x014 as an unmapped address and failed with "read of 014: pslverr 0, expected 1".
     - medium
     - The reference model and the bench know STATION_MASK (4 bits, reset 0, values 0 to 15, refused from 16), and 0x038 takes 0x014's place as an unmapped address. From release 1.4 the change is part of rtl/ and tb/.
     - ``registers``
   * - R20
     - At STATION_MASK 0 the block is not cycle for cycle as release 1.2 at the APB port, since a read of 0x014, or a write of 0 to 15, ends without apb_pslverr on release 1.3 and with it on release 1.2 and the production part. A sky130 reference from release 1.2's RTL would differ from the IHP netlist in more than the wrappers.
     - medium
     - The interface note states the exception and that a read of 0x014 tells the parts apart. Both builds take the patch, so the sky130 reference is synthesized from the changed RTL.
     - ``make compare-ref`` at mask 0 and with a station masked, ``make compare-ref-1.0`` at mask 0
   * - R21
     - No bench run wrote an accepted value to STATION_MASK, so an RTL that ignores the mask, or takes it at slot 5, passed all 12 runs.
     - medium
     - Five mask runs, and masked traffic in the main bench. Two deliberate faults hold the bench and equivalence to the mask.
     - ``mask_each``, ``mask_many``, ``mask_change``, ``mask_core_reset``, ``mask_bridge_reset``; sign-off faults
   * - R22
     - Placing the new cells and routing their nets adds no buffers. The nets from the bridge's write data in the west strip to the mask in the east strip, and the read select from request_address, are about 2.6 mm long, about 0.45 pF against the 300 fF limit.
     - medium
     - Release 1.3's ECO routed its nets, extracted the whole top and repaired slew, capacitance, setup and hold on new and touched nets before it routed them again. From release 1.4 the top is built by the whole flow, whose repairs cover the new nets.
     - sign-off electrical and slack of the top
   * - R23
     - Scan: the chain lengths that the scan shift bench takes would not count the new flops, a neighbour by the response registers can be a pclk flop of chain 8, and the proposal counted 11 chains where the top has 9 (11 with the station's 2).
     - low
     - Release 1.3's ECO put each new flop into the chain ahead of the nearest start register on the free clk_core and wrote the chain report with the new lengths. From release 1.4 the flow stitches every flop of the top.
     - ``make scan-shift-top`` on the top's routed netlist
   * - R24
     - The change was made in place in rtl/, so make would no longer rebuild the frozen design's database.
     - low
     - In release 1.3 the RTL and bench change was a patch in eco/ that make applied to a copy of the sources, with a [frozen] section at both levels. From release 1.4 the change is in rtl/ and tb/, the top is rebuilt, and the unchanged station's DEF is compared with release 1.2's.
     - ``make check-start``
   * - R25
     - The edge at which a write lands inside its transfer is not specified, and a transfer spans about 36 core edges, so a copy of the RTL that takes the mask one to four edges before n + 46 passes every run.
     - low
     - None at the ports. The mask point is stated in the interface note and shown by the review's own bench, which is not part of the project.
     - none (listed as open)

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

Cases of the release 1.3 review that showed no fault, worked on the changed
RTL with the review's own bench:

- a write landing in each of the 20 slots of a window: a write that lands at
  edge n + 45 applies to window w and one at n + 46 from window w + 1, and
  both record beats of a window see one mask;
- masks 0001, 0010, 0100, 1000, 1011, 1110 and 1111 against runs with the
  masked stations' cluster hits removed, 101 windows each: every field of
  every word equal, excess and illegal as the router gives them;
- the multiplicity with a station out: a four-station group gives
  multiplicity 3 and class 5, three stations masked give class 1, and four
  give class 0 with zero fields;
- read-back, refused writes of 16 and 0xFFFFFFF3, the byte address 0x015,
  presetn alone with a mask set, a write during rst_n, rst_n with a mask set
  and writes that start 2 to 8 pclk cycles after rst_n rises;
- window 0 after a core reset, whose mask point is edge R + 67.
