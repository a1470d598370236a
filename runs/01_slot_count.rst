01: slot count from the first station synthesis
===============================================

The station was synthesized flat on the IHP slow corner with the slow SRAM
view, the kit's technology LEF and 6.0 ns port budgets, once for each slot
count the specification allows. The cluster slots set the sweep's parent table
and the totals, so the cell count grows by about 1,100 cells a slot.

======= ======
N_SLOTS cells
======= ======
6       16,659
7       17,748
8       18,900
9       20,936
10      22,151
11      23,501
12      24,699
======= ======

Seven slots come nearest the 18,000-cell estimate, so N_SLOTS is 7. The record
beats stay at 153 bits, as for eight slots, with an all-zero fourth record in
the second beat.

At seven slots the partition has 4,579 flops, 176 clock gates and 12,991 other
cells. Of the 345,814 um2 of standard cells, flops take 224,322 um2 (65%). The
plan's estimate of 3,050 flops was low: the two occupancy maps and the two
label maps alone hold 2,272. With every flop at its scan twin's 63.5 um2 the
cells come to about 412,000 um2, against the 343,000 um2 of the estimate.

=========== ====== ======
unit        cells  flops
=========== ====== ======
sweep       4,954  475
occupancy   4,554  1,120
label map   2,351  1,152
totals      1,698  332
replay      1,424  341
hit list    940    389
records     473    155
pair links  160    43
=========== ====== ======

The per-unit figures come from a hierarchical build and add up to more than
the flat count. Only the seven-slot point was synthesized again after the last
two clean-up changes of the station RTL (17,691 to 17,748 cells).
