33: what the cells added after synthesis are
============================================

From synthesis to the routed database the station grows from 17,769 to
23,117 placed cells and the top from 12,724 to 19,201. This run sorts every
placed cell of both routed layouts into classes, to show what the closure
work has to act on. The layouts are the routed DEF files that sign-off read
in run 26 (station) and run 31 (top), before the closure fixes (SHA-256
6be901d3... and e1c530cb...), and the synthesized netlists are those they
were built from. Nothing was placed or routed for this run.

The synthesis figures here are those of these netlists, which sign-off also
counts (17,769 and 12,724 cells). Runs 02 and 03 counted 17,783 and 12,261
at the first synthesis, and the netlists have changed since, so the growth
is measured from the netlists that the layouts were built from.

How cells are sorted
--------------------

``scripts/cell_breakdown.py`` reads the LEF files, the synthesized netlist
and the DEF, and puts each cell into the first class whose rule it meets:

- blocks, spacers and antenna cells by their LEF class
- tie cells, clock gates, delay cells and scan flops by their master
- cells that the flow adds by the names it gives them: ``clkbuf_*`` from the
  tree builder, ``reset_leaf_*`` and ``reset_trunk_*`` from the top's reset
  tree, ``hold*``, ``input*`` and ``output*``, ``rebuffer*``, ``load_slew*``,
  ``max_cap*``, ``fanout*``, ``split*``, ``wire*`` and ``scan_link_*`` from
  the repairs, ``remap*`` and ``clone*`` for logic that setup repair rebuilt,
  and ``scan_lockup_*`` from stitching
- logic and flops by their name in the synthesized netlist, where the DEF
  does not mark the cell as inserted by timing repair

A delay cell counts as hold repair whatever its name. Delay cells are kept
out of synthesis and placement, and none stands in the DEF of any stage
before the clock tree. Hold repair also turns buffers that other steps added
into delay cells: 31 of the station's 229 hold cells carry port or repair
buffer names (15 of them changed at the global route stage, where only hold
and antenna repair run), and 21 of the top's 1,323.

A cell that meets no rule is counted as unclassified, and the script then
lists it and exits with 1. Areas are LEF sizes. The placed totals equal
sign-off's figures for these layouts (23,117 cells and 464,018.3 um2 in the
station, 19,201 and 373,002.5 um2 in the top), and the DEF's own component
count is checked.

Station
-------

================================= ========= =========== ========= =========== ========= ===========
class                             synthesis             routed                after
                                  cells     um2         cells     um2         cells     um2
================================= ========= =========== ========= =========== ========= ===========
logic from synthesis                 13,012   116,156.1    11,683   105,338.6    11,625   105,039.2
logic rebuilt by repair                   0         0.0       238     2,142.8       233     2,133.7
scan flops                            4,579   224,321.5     4,579   290,786.6     4,579   290,786.6
scan lockup latches                       0         0.0         0         0.0         0         0.0
clock gates                             176     5,428.7       176     5,428.7       176     5,428.7
clock tree buffers and inverters          0         0.0       886    16,659.8       846    16,275.2
reset tree buffers                        0         0.0         0         0.0         0         0.0
hold delay cells and buffers              0         0.0       229     2,859.5       428     5,087.6
repair buffers                            0         0.0     4,534    35,050.6     4,243    31,521.6
port buffers                              0         0.0       272     1,983.1       243     1,778.1
antenna diodes                            0         0.0         3        16.3         3        16.3
tie cells                                 2        14.5       517     3,752.2       517     3,752.2
tap, fill and decap cells                 0         0.0    32,870   302,435.1    32,831   304,634.1
SRAMs and partitions                      2   528,334.6         2   528,334.6         2   528,334.6
unclassified                              0         0.0         0         0.0         0         0.0
placed cells (no fill, no blocks)    17,769   345,920.8    23,117   464,018.3    22,893   461,819.2
total, fill and blocks included      17,771   874,255.4    55,989 1,294,787.9    55,726 1,294,787.9
================================= ========= =========== ========= =========== ========= ===========

Top
---

================================= ========= =========== ========= =========== ========= ===========
class                             synthesis             routed                after
                                  cells     um2         cells     um2         cells     um2
================================= ========= =========== ========= =========== ========= ===========
logic from synthesis                  9,355    87,602.9     8,533    81,205.3     8,471    80,729.9
logic rebuilt by repair                   0         0.0       127     1,226.5       174     1,643.8
scan flops                            3,320   162,642.8     3,320   210,833.3     3,352   212,865.4
scan lockup latches                       0         0.0         8       232.2         8       232.2
clock gates                              47     1,449.7        47     1,449.7        47     1,449.7
clock tree buffers and inverters          0         0.0       779    11,049.7       732    11,037.0
reset tree buffers                        0         0.0        48     1,101.3        52     1,097.7
hold delay cells and buffers              0         0.0     1,323    18,222.0       754    11,887.9
repair buffers                            0         0.0     3,284    37,166.2     3,378    36,416.8
port buffers                              0         0.0       455     3,373.0       436     3,195.2
antenna diodes                            0         0.0     1,171     6,374.0     1,169     6,363.1
tie cells                                 2        14.5       106       769.3       138     1,001.5
tap, fill and decap cells                 0         0.0    23,316   286,216.2    23,853   291,298.3
SRAMs and partitions                      4 5,382,991.0         4 5,382,991.0         4 5,382,991.0
unclassified                              0         0.0         0         0.0         0         0.0
placed cells (no fill, no blocks)    12,724   251,709.9    19,201   373,002.5    18,711   367,920.4
total, fill and blocks included      12,728 5,634,700.8    42,521 6,042,209.6    42,568 6,042,209.6
================================= ========= =========== ========= =========== ========= ===========

Where the growth comes from
---------------------------

The station gains 5,348 cells and 118,098 um2, the top 6,477 cells and
121,293 um2.

- The swap to scan flops adds no cell but is the largest item of area:
  66,465 um2 in the station (56% of its growth, 49.0 to 63.5 um2 a flop) and
  48,191 um2 in the top (40%).
- Repair buffers are the largest item by count: 4,534 in the station and
  3,284 in the top, 30% and 31% of the growth in area. Most come from the
  timing-driven global placement (4,129 and 2,851), which removes 1,114 and
  701 synthesis buffers and inverters at the same time. The top's global
  route stage adds 326 more.
- Hold repair adds 229 cells in the station (2,860 um2) and 1,323 in the top
  (18,222 um2, 15% of its growth). Of the top's, 480 stand after the clock
  tree stage, 795 more come at the global route stage and 48 in the ECO.
- The clock trees hold 886 cells (16,660 um2) in the station and 779
  (11,050 um2) in the top.
- The top's 1,171 antenna diodes (6,374 um2) are the 1,168 placed beside the
  partition pins and the gates that the partitions drive, and 3 from the
  router.
- The station's 517 tie cells (3,752 um2) are one for each constant load,
  and 516 of those loads are the SRAMs' tied-off pins.
- The top's reset tree has 42 leaf and 6 trunk buffers in this layout.
- Synthesis cells that are gone from the layout number 1,331 in the station
  and 824 in the top, of which 1,165 and 717 are buffers and inverters.
  Repair rebuilt 238 and 127 cells of logic.

Placed cells after each stage, from the DEF that each stage wrote, sorted in
the same way:

============================= ======= ========= ======= =========
stage                         station           top
                              cells   um2       cells   um2
============================= ======= ========= ======= =========
synthesis                     17,769  345,921   12,724  251,710
global placement              21,299  444,430   14,971  322,294
scan stitching                21,299  444,430   14,987  322,584
resize                        22,026  444,671   15,618  321,504
clock tree                    23,067  463,626   16,871  337,509
global route                  23,116  464,013   19,150  372,645
detailed route                23,117  464,018   19,153  372,661
ECO                           n/a     n/a       19,201  373,003
============================= ======= ========= ======= =========

The global placement figures include the tie cells of the floorplan and the
scan swap.

Bad inputs
----------

The script was run on two copies of the station's DEF, one with a repair
buffer renamed ``spare_buffer_1`` and one with a scan flop given back its
plain master. Both runs exited with 1 and named the cell:

.. code-block:: text

   cell_breakdown: 1 cells of the layout fit no class:
     spare_buffer_1 sg13g2_buf_1
   cell_breakdown: 1 cells of the layout fit no class:
     in_start$_DFF_PP0_ sg13g2_dfrbpq_1

On the station's floorplan DEF it exits with 1, as its cells are not placed.

Rerunning for the after column
------------------------------

The after columns stay empty until the closure fixes are routed. They are
filled from the layout columns of the same commands on the new databases,
run from the repository with the kit's LEF files:

.. code-block:: sh

   LEFS="--lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
         --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
         --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"
   python3 scripts/cell_breakdown.py $LEFS \
       --synth build/synth/mcf_station/synth.v --def build/pnr/mcf_station/final.def
   python3 scripts/cell_breakdown.py $LEFS --lef build/pnr/mcf_station/final/mcf_station.lef \
       --synth build/synth/mcf_top/synth.v --def build/pnr/mcf_top/final.def

Limits
------

- The rules rest on the names that the tools give to the cells they add. A
  new name ends the run as unclassified and needs a rule, so no cell is
  counted silently in the wrong class.
- The netlist given must be the one that the layout was built from. With
  the top's netlist synthesized again and its layout not yet rebuilt, 105
  cells were left unclassified and the run exited with 1.
- Hold-named buffers also come from setup repair steps before the clock
  tree (28 in the station's resize stage). They are counted as hold.
- A synthesis cell that repair resized stays in its class at its new area
  (174 in the station and 187 in the top, flops not counted).
- Synthesis's own area report uses Liberty areas, which differ from the LEF
  sizes for sg13g2_a22oi_1 and sg13g2_sdfrbpq_2, so for the station it reads
  125.6 um2 less than the synthesis column here.
- The script reads the DEF that the flow writes beside each database, not
  the database itself.

After the closure fixes
-----------------------

The "after" columns are the layouts that sign-off passed in run 40, from the
netlists of the same commit (station 17,769 cells at synthesis, unchanged;
top 12,796 with the register file's read stage of 32 flops). The script was
run on them with the command of this record:

.. code-block:: text

   python3 scripts/cell_breakdown.py $LEFS --synth build/synth/mcf_station/synth.v --def build/pnr/mcf_station/final.def
   python3 scripts/cell_breakdown.py $LEFS --lef build/pnr/mcf_station/final/mcf_station.lef \
       --synth build/synth/mcf_top/synth.v --def build/pnr/mcf_top/final.def

- Hold cells in the top fell from 1,323 to 754 (18,222 to 11,888 um2). The
  read data's inputs carry none now, against 38 delay cells in run 31. The
  ECO repairs hold only where an endpoint misses its margin, and on this
  layout it added none.
- Hold cells in the station rose from 229 to 428 (2,860 to 5,088 um2). The
  via resistances from the LEF make every estimate before routing slower,
  and the clock gates now stay where placement put them; the station's ECO
  found nothing to repair.
- The top's clock tree holds four more buffers, one ahead of each station's
  clock pin.
- Repair buffers fell by 291 in the station and rose by 94 in the top.
