04, 05: first placement of both levels
======================================

Both levels were placed on their floorplans from the scan-swapped netlists,
with the chains stitched after global placement and before repair of slew and
capacitance. No timing repair had run yet, and the clocks are ideal.

The station outline came from 52% of the scan-inserted cell area (412,426
um2) over the core less the two SRAMs: 137 rows, a core of 2552.16 x 517.86
um. The station placed with its two chains of 2,289 and 2,290 flops.

============ ======= ======== ========= ===================================
level        WNS ns  TNS ns   failing   worst path
============ ======= ======== ========= ===================================
mcf_station  +1.128  0        0         u_frame.slot[4] to u_sweep.lo[36]
mcf_top      -5.90   -220.5   165       u_accept.decode_crossing[1] to
                                        u_accept.g_entry[3].stored[10]
============ ======= ======== ========= ===================================

The station's worst hold slack before the clock tree is -0.309 ns.

At the top, 123 of the failing endpoints are u_router.lane_data at about
-2.3 ns, from the input registers to the lane registers over about 1 mm of
wire. 36 are accept queue entries, and a few are in the window timer and the
combiner. Signals between the west and east strips cross about 2.55 mm
through the channels between partitions. The channels have no rows, so no
repeater can sit there, and these nets reach 0.5 pF with 3 to 6 ns slews. The
accept decode, the timer's strobes to the combiner and the router's counter
increments also cross unregistered at one end, against the plan.

The top was placed with a development copy of the constraints and with the
global-placement check turned to a warning, because check_setup found two
faults: presetn had no clock in the flow constraints, and the station's
constant slot_ovf_inc[2] left four register-file flops unconstrained. Both
were fixed before the next run (slot_ovf_inc became two bits). These top
figures are therefore a diagnosis, not a result.

The placer's congestion estimate put the top 1% of the top's bins at 1.57 of
target horizontally and 1.5 vertically, in the west strip and at the channel
mouths; the station was at 0.99. Fencing the modules into their strips and a
placement density of 0.70 were tried at the top and both made timing worse,
so neither was kept.
