42: technology setup from the installed kit
===========================================

The project's kit check had failed since run 40 on the track grid, because
it compared the setup with the track script of the flow scripts' ihp-sg13g2
platform. That script is not the kit's. The installed kit (ihp-sg13g2 under
the PDK root) gives its own track grid in its flow set-up
(libs.tech/librelane/sg13g2_stdcell/tracks.info), and the technology LEF's
pitches agree with it:

========== ============================ ============================ ==========================
layer      kit (tracks.info)            platform track script        setup up to run 41
========== ============================ ============================ ==========================
Metal1     0.48 in x, 0.42 in y         0.48 x 0.48                  0.48 in x, 0.42 in y
Metal2     0.48 in x, 0.42 in y         0.42 x 0.42                  0.48 in x, 0.42 in y
Metal3     0.48 in x, 0.42 in y         0.48 x 0.48                  0.48 in x, 0.42 in y
Metal4     0.48 in x, 0.42 in y         0.42 x 0.42                  0.48 in x, 0.42 in y
Metal5     0.48 in x, 0.42 in y         3.48 in x, 0.48 in y         0.48 in x, 0.42 in y
TopMetal1  2.28 from 1.64                2.28 from 1.46               2.28 from 1.46
TopMetal2  4.00 from 2.00                4.00 from 2.00               none
========== ============================ ============================ ==========================

So the setup had matched the kit on Metal1 to Metal5 all along, and differed
only in the TopMetal1 offset. The setup now reads the grid and the dont-use
list (pnr_exclude.cells) from the kit's flow set-up, and the GDS layer map
from libs.tech/klayout, and make check-kit compares them with the kit.

First attempt: the kit's cell views
-----------------------------------

The kit's libs.ref holds its own technology LEF, cell LEF and Liberty, a
later revision than the platform's copies (Liberty 0.1.4 against 0.1.3, with
other timing tables; TopMetal1 at a 3.28 um pitch; the TopVia1 rule named
viaTop1Array instead of viagen56). A build on them needed two fixes in the
flow:

- The top's channel joints named the TopVia1 rule viagen56, which the kit's
  LEF does not have (grid.tcl: TypeError in dbVia_setViaGenerateRule). They
  now find the rule by its cut layer.
- The top's floorplan counted the west strip's vertical tracks from the LEF
  pitch. At 3.28 um on TopMetal1 the west strip grew from 116.64 to 120.00
  um and the east strip shrank to 131.04 um, and global routing overflowed
  at the channels' east mouths (2,101 gcell edges short, up to 447% near the
  middle channel's east end, where the accept's landing registers stand).
  The floorplan now counts tracks on the grid that the router uses, and with
  that the same placement routed (422 tracks over reserves, none short).

The station's outline also moved: its core width was derived from the
synthesized area, which the new Liberty changed, and came out 2550.72 um
instead of the 2551.68 um of the RTL freeze, off the locked die area. The
station's setup now holds the frozen core width (5,316 sites), and the
floorplan prints the width that the area would give beside it.

Sign-off then could not read the station's layout at all:

.. code-block:: text

   [INFO ODB-0227] LEF file: .../platforms/ihp-sg13g2/lef/sg13g2_tech.lef, created 19 layers, 70 vias
   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!
   SIGNOFF FAIL mcf_station (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...

Sign-off read the platform's technology LEF, cell LEF and Liberty, because
the configurations gave it no views of their own. We concluded that sign-off
could only read the platform's copies and kept them. That conclusion was
wrong: a ``[platform]`` table gives sign-off the LEF, GDS and netlist of the
cells, and a second ``[[corner]]`` entry of each locked corner its Liberty.
Run 47 gives both configurations the kit's own views that way, and both
levels sign off on them.

Second attempt: the platform's cell views and the kit's grid
------------------------------------------------------------

Both levels were rebuilt from synthesis and signed off with ``--record``:

.. code-block:: text

   SIGNOFF PASS mcf_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The station routes no signal on TopMetal1, and its routed DEF equals run
40's but for the TopMetal1 track lines (checked against a rebuild of commit
f96db87 with the same flow). Its figures are run 40's. The top's global
placement reads the TopMetal1 capacity, so its layout changed from placement
on:

==================== ============= =============
figure               top run 40    top run 42
==================== ============= =============
setup slack, slow    +0.911 ns     +1.061 ns
hold slack, fast     +0.034 ns     +0.044 ns
placed cells         18,711        18,708
cell area            367,920 um2   366,672 um2
power                81.33 mW      81.42 mW
IR drop              0.076%        0.072%
==================== ============= =============

The project checks passed (strict antenna, hand-off views and their port
timing, hit-list bench, kit check, scan shift, four-state reset, reference
comparison, flat timing) but for the clock report, which missed its flat
targets by 1 and 2 ps:

.. code-block:: text

   top            3261 registers, insertion delay 2.605 to 2.804 ns (mean 2.723), skew 0.199 ns
   u_station1     4579 registers, insertion delay 2.728 to 2.906 ns (mean 2.800), skew 0.177 ns
   flat          21577 registers, insertion delay 2.605 to 2.906 ns (mean 2.772), skew 0.301 ns
   MISS clk_core skew 0.301 ns flat at slow is over the target of 0.300 ns
   MISS clk_core skew 0.152 ns flat at fast is over the target of 0.150 ns

The top's registers arrived 58 ps before the stations' mean, so their range
(2.605 to 2.804 ns) and the stations' (2.680 to 2.906 ns) did not overlap
centre on centre. The balance ahead of the station clock pins moves that
offset in steps of one sg13g2_buf_2 on the pin (73 fF), and the tree step's
log shows 0.234 ns a step, as much as the offset that it closes:

.. code-block:: text

   cts: top registers +0.231 ns from the stations' mean arrival, 0 buffers ahead of each station
   cts: top registers -0.003 ns from the stations' mean arrival, 1 buffers ahead of each station

At the tree step alone (about 10 s on the placed top), a sg13g2_buf_4 moved
the offset 0.182 ns a step, a sg13g2_buf_8 0.109 and then 0.104 ns, and a
sg13g2_buf_16 0.096 ns. Run 43 takes sg13g2_buf_8.

Also found: tools/pnr.mk wrote the station's abstract and slow view from two
copies of one recipe, so that a parallel make (make -j2) could write the
slow view twice at once. A rebuild of commit f96db87 with -j2 got a cut-short
view (94 kB for 712 kB) and stopped at the top's global placement on 780
unconstrained endpoints. The two targets are now grouped. ``make signoff``
runs make without -j and was not affected.
