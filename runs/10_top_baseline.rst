10: both levels placed before the crossings were fixed
======================================================

Both levels were placed again from the netlists of this round's start,
before any change, to see where the top stood once the constraint faults of run 05
were fixed. The flow still ended its resize stage with buffer_ports and
repair_design, so no setup repair had run, and the clocks are ideal.

=========== ======= ======= ======== ======== ========== ============
level       WNS ns  TNS ns  failing  cells    area um2   utilization
=========== ======= ======= ======== ======== ========== ============
mcf_station +0.446  0       0        21,849   448,407    56.5%
mcf_top     -0.082  -0.082  1        15,678   321,953    57.1%
=========== ======= ======= ======== ======== ========== ============

The station's margin is smaller than in run 04 because its slot overflow
outputs are now two bits each. Its worst hold slack before the tree is
-0.408 ns.

At the top only one endpoint missed, a router lane register, but the rest of
the picture matched run 05. The worst path runs from an input register
through the station decode and the lane select into lane_data[231] of
station 3, and the last four gates of the select each drive a long wire:

.. code-block:: text

   5.276 v rebuffer3558/X (sg13g2_buf_1)
   6.436 ^ _12538_/Y (sg13g2_a221oi_1)     cap 0.066  slew 1.337
   7.637 v _12539_/Y (sg13g2_o21ai_1)      cap 0.073  slew 0.924
   8.669 ^ _12540_/Y (sg13g2_a21oi_1)      cap 0.054  slew 0.830
   9.268 v _12541_/Y (sg13g2_o21ai_1)
   9.273   data arrival time, 9.191 required, slack -0.082

The electrical check found 40 slew and 7 capacitance violations. Most sit on
the accept queue. Its entries lay in the east strip, while its decode
registers, and the scan links that the stitching ran to them, lay in the
west strip:

.. code-block:: text

   u_accept.g_entry[2].stored[8]$_DFF_PP0_/SCD   limit 2.51  slew 3.55  (VIOLATED)
   u_accept.g_entry[3].stored[6]$_DFF_PP0_/Q     limit 0.30  cap  0.47  (VIOLATED)

A count found 120 signal nets whose pins lie more than 1.5 mm apart east to
west. They carry the crossings that run 05 named, the reset and the scan
links between the strips, and the buffers that repair put on them at either
end. None has a repeater between the strips, since the channels have no
rows.

What followed (run 11):

- every crossing registered at both ends in the RTL, with a timer copy in
  the east strip;
- rows in the channels for repeaters;
- setup repair in the resize stage of both levels.

Not checked: routing, the clock tree, and hold beyond the placed estimate.
