12: crossing registers held in their strips (not kept)
======================================================

Run 11 met timing, but the placer left most landing registers at the west
end of their crossings. Three ways of holding them in the strips
that the data flow gives them were tried. All started from run 11's netlist, floorplan
and flow, and none was kept.

Strip regions. An inclusive region over each strip, with every register of
the top's modules a member of its strip's group, stopped global placement at
once: the cells left outside the groups filled 188 times the area left to
them (the placer's message is in tools/logs/12_global_place.txt).

The placer keeps cells outside the groups out of the regions, and the
flattened logic cells carry no module name to put them in a group.

Landing registers fixed. The 32 registers of the east strip whose data
comes straight from a register of the west strip were fixed in the east
strip's rows at the mouth of the middle channel. The placer then pulled the
registers that feed them into the channels. Global placement ended at -24.5
ns, and the repairs spent 1,290 buffers on slew before timing.

Both ends fixed. The 13 accept input registers were also fixed in the west
strip next to their pins. Global placement ended at -29.6 ns, and 68 input
registers and 41 router cells were placed in the east strip or the channels.

===================== ======== ========= ======== ======== ========== ============
variant               WNS ns   TNS ns    failing  cells    area um2   utilization
===================== ======== ========= ======== ======== ========== ============
run 11                +0.589   0         0        16,034   329,669    58.5%
landing fixed         -2.809   -260.8    182      17,999   353,314    62.7%
both ends fixed       -4.796   -425.9    291      20,243   380,505    67.5%
===================== ======== ========= ======== ======== ========== ============

With the landing registers fixed, the misses were reset recovery from the
core synchronizer to most of the top (-2.81 ns at u_router.illegal_inc[0])
and the router's excess counts (-1.27 ns). With both ends fixed, the router's
lane registers missed by up to 4.80 ns, and slews reached 4.06 ns on a scan
link.

Fixed cells make this placer's timing-driven passes go wrong across the
whole top, not only on the crossings, so run 11's placement is kept and
leaves the landing registers to it. The station was not touched.
