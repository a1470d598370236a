11: crossings registered at both ends, channel rows and setup repair
====================================================================

This run put three changes in at once, each aimed at a cause that run 10
showed. Both levels were placed again, the station's views written afresh,
and the top placed on them.

RTL
---

Every signal between the strips now leaves a register in one strip and
enters a register in the other, with no logic on the wire:

- The east strip runs its own copy of the window timer (``u_east_timer``)
  from the same reset, so the combiner, the accept decode and the WINDOW
  register no longer take the frame from the west strip. The west copy keeps
  only the slot and the 6-bit window number for the router (12 flops in
  place of 43).
- The sampled accept lands in a register in the east strip before the age
  is computed. The frame, the bunch count and LATENCY + 4 are taken at the
  same edge, so the decode is that of the sampling cycle.
- The router's excess and illegal counts land in the register file before
  they gate or add to a counter, as the stations' counts already did.
- The router's window flags land in the combiner before the three-deep
  shift that holds them until the trigger word.

Synthesis went from 12,588 cells (3,243 flops, 247,465 um2) to 12,728 cells
(3,320 flops, 251,650 um2).

Flow
----

- The top's channels keep rows for repeaters, one row clear of the
  partitions on each side, so four rows of each 22.68 um channel. The grid
  generator gives them rails and joins these to the TopMetal1 straps that
  cross the channel. A soft blockage over each channel keeps global
  placement out, and the repairs' buffers go there.
- The resize stage of both levels now repairs setup after repair_design, in
  the functional mode, with a margin of 0.1 ns. Buffer removal is left out.
  With it, the repair took the buffers off scan links and drove them through
  inverter pairs, which broke one station chain and three top chains in the
  floorplan check. Without it, the top still had three such links, and each
  now gets a buffer of its own from the net that the inverters repeat.
- A second repair_design after those buffers was tried and dropped: it
  inserted 48 more buffers in 47 nets, and the worst reset recovery path at
  the top fell from +0.59 to -0.01 ns.

Results
-------

=========== ======== ======== ======= ======= ======== ======== ======== ======== ========== ==========
level       WNS ns            TNS ns          failing           cells             utilization
----------- ----------------- --------------- ----------------- ----------------- ---------------------
\           before   after    before  after   before   after    before   after    before     after
=========== ======== ======== ======= ======= ======== ======== ======== ======== ========== ==========
mcf_station +0.446   +1.392   0       0       0        0        21,849   22,026   56.5%      56.1%
mcf_top     -0.082   +0.589   -0.082  0       1        0        15,678   16,034   57.1%      58.5%
=========== ======== ======== ======= ======= ======== ======== ======== ======== ========== ==========

Cell areas are 444,671 um2 in the station and 329,669 um2 at the top. The
top starts at 53.4%: the floorplan derivation keeps the same die (2830.56 x
2177.28 um) and 22.68 um channels, and the landing registers and the east
timer add about 5,000 um2. Both levels pass the floorplan check. The top has
no slew, capacitance or fanout violation left, and only four nets still span
more than 1.5 mm east to west (the two clock inputs, a branch of the scan
enable and one other buffered net), against 120 before.

The top's worst paths are now reset recovery and the router:

.. code-block:: text

   +0.589  u_core_reset.u_sync.stage2 -> u_regfile.excess_landed[8] (recovery)
   +0.689  u_core_reset.u_sync.stage2 -> u_accept.decode_bx[3] (recovery)
   +1.008  u_input.hit_data_q[89] -> u_router.lane_data[235]
   +1.139  u_regfile.excess_landed[4] -> u_regfile.g_station_counters[1].u_excess.value[2]

The router's select closes with 1 ns to spare once repaired, so it was not
restructured. The worst reset path starts with six rebuffer cells of fanout
one (four of them sg13g2_buf_1) behind the synchronizer, and then crosses
the die through about twenty repeaters:

.. code-block:: text

   0.301 ^ u_core_reset.u_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.412 ^ rebuffer3680/X (sg13g2_buf_1)
   ...
   0.966 ^ rebuffer3678/X (sg13g2_buf_8)
   1.117 ^ load_slew5228/X (sg13g2_buf_16)
   ...
   4.149 ^ _10199_/X (sg13g2_mux2_2)

The station's worst path is u_frame.slot[3] to u_pair_links.first_unstored
at +1.392 ns. Its placed hold estimate is -0.375 ns, at the SRAM data
inputs.

What failed or went unchecked
-----------------------------

- The placer still puts most landing registers at the west end of their
  crossing: the accept's landing and decode registers, the landed router
  counts and flags, and 28 of the east timer's 44 named cells sit in the
  west strip or the channels. Timing closes because the repeaters now carry the wire,
  but the registers are not at both ends of the die. Fixing them in place
  failed (run 12).
- The core reset synchronizer is placed in the south-west corner, far from
  rst_n.
- Setup repair inserted 28 hold buffers in the station on its own, at SRAM
  inputs, although only setup was asked for.
- Nothing was routed, and no clock tree was built. Hold is only the placed
  estimate with ideal clocks.
