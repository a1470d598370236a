# GLOBAL ROUTE
# The router's lanes and the hit bits that feed them run north and south in
# the west strip, so the vertical layers there bind, not pin access. Metal2
# and Metal3 keep a smaller reserve than in the station, and the upper layers
# none. On one trial placement, reserves of 0.3 on Metal2 and Metal3 left
# 1,916 tracks of demand over them in the west strip, and 0.15 left 670.
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set setup_slack_min  -0.1                   ;# ns at global route, for detailed routing to start
set groute_setup_margin 0.05                ;# setup repair on the global routes

# ANTENNAS
set antenna_cell     sg13g2_antennanp
set antenna_margin   10                     ;# percent under the allowed ratios
set partition_diode_gap 2.0                 ;# um between a station pin and its diode

# DETAILED ROUTE
set droute_iterations 64

# FILL
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows are
# filled with plain fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# STATION TRUNK
# The input bus fills Metal2 and Metal4 in the west strip, and in run 57 the
# router took the two halves of the station trunk different ways through it.
# TopMetal1 there is less than a third used, so the trunk's nets keep to
# TopMetal1 and Metal5, where each half can run straight from its driver.
# They are also routed first, with a bound on their length, since the bus's
# own TopMetal1 wires otherwise pushed the trunk's halves up to 90 um west.
set trunk_layers Metal5-TopMetal1
set trunk_length_margin 0.05                ;# share over the pins' half perimeter
source tools/hooks/trunk.tcl
