# GLOBAL ROUTE
# Metal2 carries most cell pins and Metal3 the edge pins and the pin band
# under the SRAMs, so both keep more capacity back for detailed routing.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set overflow_max     0
set setup_slack_min  -0.1                   ;# ns at global route, for detailed routing to start

# ANTENNAS
set antenna_cell     sg13g2_antennanp
set antenna_margin   10                     ;# percent under the allowed ratios

# DETAILED ROUTE
set droute_iterations 64

# FILL
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows are
# filled with plain fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
