# CLOCK TREE
# The cell libraries set a fanout limit of 8 on every net, clock nets
# included, so no leaf cluster may be larger.
set cts_cluster_size 8
set cts_max_skew     0.15                   ;# 1.5% of the period

# REPAIR BEHIND THE TREE
set setup_margin     0.0
set hold_margin      0.05
set hold_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The SRAM inputs get 0.1 ns of hold margin on top of the clock uncertainty,
# because the macro's fast view stands in from -55 C.
set sram_clock_pins  {A_CLK B_CLK}
set sram_hold_margin 0.1
