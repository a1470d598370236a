Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below was shown with a failing case, and the plan and the
specification carry the fix. Findings R8 to R13 come from a second reading of
the plan and were settled in the specification before the RTL was written.
The last column names the test or run that covers the finding, and says so
where that test does not exist yet.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
R1   One station gets one hit a cycle for a     serious  A per-station toggle sends lone hits to      bench run ``test=lone_hits``
     window. All lone hits went to lane 0, so           alternate lanes, so a station stores 32
     list 0 dropped four while list 1 stayed            hits a window. Records with unstored hits
     empty, and a dense cell had size 0.                carry the unstored bit.
R2   In test_mode the partition's reset        serious  test_mode bypasses the partition's retime    scan shift simulation through every chain
     retime flop became a scan flop, and a 0            stage as well as the top's synchronizers.    (not written yet)
     shifting through it reset the station.
R3   Accepts up to 48 windows old were served,  serious  Served ages 2 to LATENCY + 4 (at most 36),   bench run ``test=accept_burst``; RTL
     and four full events read a region that            LATENCY 8 to 32, truncation guard at 63,     assertion on the read and write regions
     had been rewritten.                                port B never reads the written region,
                                                        queue-full accepts dropped and flagged.
R4   The bridge saw a core reset only through   serious  The raw rst_n sets a pclk flag at once; any  bench run ``test=reset_apb``
     a synchronizer, so a short reset could             transfer outstanding while it is set ends
     be missed and a write repeated, or the             with an error, and the core serves a
     handshake hang.                                    request only after seeing it low.
R5   The area estimate left out the flops that  serious  Flops at 63.5 um2 and other cells at 10      area report of the first scan-inserted
     the plan itself needs, so the 1.3:1                um2; the outline is fixed after the first    synthesis and the floorplan check
     outline needed channels over 40 um.                scan-inserted synthesis.
R6   The latency table was one edge short on    minor    Table recounted; the router feeds its        bench figure ``trigger_latency``;
     the SRAM read, giving L+57.                        output register directly.                    wrapper read-timing case in both builds
R7   The SRAM has no view at fast_1p32V_m40C.   minor    The fast_1p32V_m55C view stands in and hold  fast-corner hold in the run records
                                                        on the macro inputs is padded.               (first routed run)
R8   rst_n had no input timing, so the frame    serious  The release of rst_n is timed at 4.0 ns and  bench run ``test=frame``; SDC input delay
     could start one cycle off from the hit             slot 0 of window 0 is defined from the       on rst_n
     source after some start-ups.                       sampling edge.
R9   l1a_bx had no mapping to a window, and     serious  l1a_bx is the bunch number; a mod-3564       bench run ``test=orbit``
     an orbit is 445.5 windows, so a                    crossing counter from the reset gives the
     {window, crossing} reading replays the             age. LATENCY sets the oldest served age.
     wrong crossing after the first wrap.
R10  The core-in-reset flag changed             serious  The flag passes a two-flop pclk synchronizer bench run ``test=reset_apb``; crossing
     asynchronously in front of several                 that rst_n does not set; completion waits    check of the sign-off run
     bridge flops, which could hang the bus.            three edges after the acknowledge.
R11  A cluster with no stored hit set its       serious  Each map cell has an unstored bit and the    bench run ``test=clusters``
     group's time spread from 0, and the                record a 38th bit; size-0 records take no
     overflow flag had no bit in the record.            part in the group's times.
R12  Replay sent station after station took     serious  The merge takes a word from any non-empty    bench run ``test=accept_burst``
     about 49 windows for four full events,             station each cycle, and the event being
     so the age guard cut the last one.                 served counts as a queue entry.
R13  The combiner's group was undefined, so     minor    One candidate per station, star groups       bench run ``test=clusters``
     a chain of three stations gave different           around a seed, then most stations, largest
     words in the RTL and the model.                    size and lowest seed station.
==== ========================================= ======== ============================================ ==========================================
