Rhodizite-MCF integration notes
===============================

These notes are for the team that places ``mcf_top`` in the chip. The ports
and their behaviour are in the interface note; the design plan gives the
reasons behind the figures here. Figures are from run 31 unless stated.

Views
-----

``make handoff`` builds the block and collects in ``build/handoff``:

================================= ==============================================
file                              content
================================= ==============================================
mcf_top.gds                       the block's layout, the four partitions merged
mcf_top.lef                       abstract: outline, pins, obstructions on
                                  Metal1 to TopMetal1, supply pins on TopMetal1
mcf_top_slow.lib, _typ, _fast     timing views at slow_1p08V_125C,
                                  typ_1p20V_25C and fast_1p32V_m40C, each
                                  written with its corner alone
mcf_top.v, mcf_station.v          routed netlists of the top and the partition
mcf_top_CORNER.spef,              parasitics of the top and of one partition
mcf_station_CORNER.spef           (read it once for each of u_station0 to 3)
mcf_top.func.sdc, .shift.sdc      the block's constraints in functional and
                                  scan shift mode
================================= ==============================================

The timing views leave out the driving cell at the clock port, so that it is
not counted into every arc; give the chip's own driver in the chip's
constraints.

Outline and layers
------------------

The block is 2830.56 x 2177.28 um. Its signals use Metal1 to TopMetal1, and
TopMetal2 is left to the chip. The die edge carries the pins: west and east
pins on Metal3 at a 1.26 um pitch around mid-height, south pins on Metal2 at a
0.96 um pitch under the east strip. The order of the pins is the interface
note's.

Power
-----

VDD and VSS are TopMetal1 straps 4 um wide at a 50.4 um pitch, VDD and VSS
alternating every 25.2 um, over the whole height of the block. The chip's
TopMetal2 straps cross them and feed them through TopVia2. The block keeps
1.5% of the 3% static drop for itself (0.06% in the top and 0.09% in a
partition at sign-off, with ideal supplies on the TopMetal1 pins); the chip's
grid has the other 1.5%. Power on the workload is 81.2 mW for the top's own
cells and 17.2 mW for each partition.

Clocks, resets and modes
------------------------

clk_core runs at 100.20 MHz (9.98 ns) and pclk at 25 MHz; they are
asynchronous. The clock tree inside the block puts about 2.3 ns of insertion
delay at the slow corner between clk_core's pin and the registers (2.23 to
2.54 ns over all registers, flat), and the port budgets count from the mean
register arrival. rst_n is a timed input to clk_core (4.0 ns) because its
release sets the window frame; presetn is asynchronous. In scan shift
(scan_en and test_mode at 1) both clocks run at 25 MHz and the reset
synchronizers are bypassed. Nine scan chains run from scan_in[k] to
scan_out[k]: eight on clk_core, each through a top segment and then one of a
partition's two chains, and one on pclk.

Sign-off state
--------------

Both levels pass the sign-off command (SIGNOFF PASS), the top with the
partitions by their Liberty views; flat timing of the top and four partitions
passes at the slow and fast corners in both modes. The top's worst setup
path, in the register file, leaves 0.57 ns at sign-off. Sign-off's antenna
check does not see the partitions' gates from the top; the top puts a diode
beside every partition input and every gate a partition drives, and a
stricter copy of the kit's antenna deck (``make antenna-strict``) finds no
marker in the block's GDS.
