30: top from the clock tree to global route
===========================================

The top went through its new clock tree stage and into global routing from
the placement of run 11 (+0.589 ns, ideal clocks), on the routed station's
LEF and Liberty. The placed top is read as DEF in the clock tree stage, since
a database keeps the station abstract that it was placed with. The routed
abstract differs from the placed one only by its antenna figures.

Clock tree
----------

The tree is balanced against the insertion delay that the station views give
behind their clock pins (1.28 to 1.93 ns at the slow corner), so the station
pins are reached about 1.1 ns after the port and the top's own registers up
to 2.65 ns after it:

clk_core: latency 1134.0 to 2653.6 ps over station pins and registers,
1519.7 ps apart, 103,424 um of wire, and the top's registers 377.0 ps apart
by the timer; pclk: latency 1313.1 to 1330.3 ps, 17.2 ps of skew, 5,988 um
of wire (the tree builder's lines are in tools/logs/30_top_cts_groute.txt).

The tree builder's skew of clk_core pairs the station pins with the top's
registers. pclk (91 registers) got a tree of 28 buffers. Setup repair behind
the tree resized 436 cells, and hold repair added 92 buffers.

=========== ========= ========= ========= =========
corner      setup ns  TNS ns    hold ns   TNS ns
=========== ========= ========= ========= =========
slow        +0.459    0         +0.194    0
typical     +2.257    0         +0.109    0
fast        +3.057    0         +0.051    0
=========== ========= ========= ========= =========

The stage took 7.4 s and 0.46 GB.

Global route
------------

Global routing overflowed by far and was stopped:

65,781 tracks of overflow on 24,867 gcell edges, 16,271 of them short of
tracks, with 967 nets to cross the edge of the area from (0.0, 676.8) to
(86.4, 1490.4) um where the router counted 445 tracks (its lines are in
tools/logs/30_top_cts_groute.txt).

Nearly all of it is vertical demand in the west strip. Counting nets across
horizontal cuts of the 71.5 um strip gives up to 492, against about 210
vertical tracks at the station's layer reserves and 345 with none. The
input registers lie along the whole strip, and each station's lane selects
sit next to that station's pins. Every hit bit feeds the selects of all four
stations, so each of the 256 hit nets spans the strip, and the lanes, which
the strip width was derived from, are not what binds.

Lower reserves on the top (0.3 on Metal2 and Metal3, none above) cut the
overflow to 24,820 tracks, which the top keeps. No setting of the routing
stage closes it.

Grid faults
-----------

Two faults of the channel joints showed in a detailed route of a trial
placement (below), and both are in the placed top too:

- In the middle channel the Metal5 straps of VDD (1086.64 to 1090.64 um) and
  VSS (1090.42 to 1094.42 um) overlap by 0.22 um along the whole die. Each
  strap is put on the rail of its own net nearest a third of the channel, and
  the next rail of VSS lies one row above the VDD rail.
- A joint via is drawn at every TopMetal1 column where the grid generator
  has already stacked vias from the rail, which gave 5,088 cut shorts and
  1,385 cut spacing markers on TopVia1.

Both passed check_power_grid, which checks connection only. The trial drew
the VSS strap three rows above the VDD strap and left out joint vias where a
TopVia1 of the net already stands.

Trial floorplans
----------------

These ran on copies of the flow and are not in the repository's flow.

Overflow counts tracks on edges short of free tracks. Where no edge is
short, the route goes on and only the tracks over the reserves are given.

========================================= ========== ================ ===================================
trial                                     placed WNS overflow         result
========================================= ========== ================ ===================================
run 11 placement                          +0.589     65,781           stopped
same, lower reserves                      +0.589     24,820           stopped
density 0.85, lower reserves              +1.397     5,088            stopped
west strip 127 um, density 0.85           +0.482     6,415 (reserves) 6,474 markers, all but 1 on the grid
west strip 127 um, grid mended            +0.496     7,310            stopped
start utilization 0.45, west strip 127 um +0.939     1,285 (reserves) routed, see below
========================================= ========== ================ ===================================

The last trial lets the floorplan take channels of 30.24 um and a die of
2859.84 x 2199.96 um (utilization 47.3% at the start), with a west strip of
127.2 um and an east strip of 152.2 um. Global routing left 1.1% of the die
above its reserves but no edge short of tracks, and detailed routing ended
with no violation and no antenna fault. It needed 1,237 hold buffers on the
global routes. On extracted wires:

=========== ========= ========= ========= =========
corner      setup ns  TNS ns    hold ns   TNS ns
=========== ========= ========= ========= =========
slow        -1.153    -2.306    -0.007    -0.012
typical     +1.069    0         +0.002    0
fast        +2.286    0         +0.012    0
=========== ========= ========= ========= =========

The two setup misses are the raw rst_n into the two flops of the bridge's
core reset flag, under the 9 ns bound from the port across the die. The
stages took 6.4 s (tree), 17.3 s (global route), 40.3 s (detailed route, 4
threads) and 4.7 s (finish), each under 0.7 GB. Its GDS merged with the
station's own.

Not done
--------

The repository's top did not reach detailed routing, so it has no final
database, DEF or GDS and no sign-off run. The trial floorplan gives up the
starting utilization of 52%, and its timing was not closed.
