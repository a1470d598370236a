# CLOCK TREE
# The libraries' fanout limit of 8 binds the clock nets too. The stations'
# timing views give the insertion delay behind their clock pins, and the tree
# is balanced against it.
set cts_cluster_size 8
set cts_max_skew     0.15                   ;# 1.5% of the clk_core period

# REPAIR BEHIND THE TREE
set setup_margin     0.1
set hold_margin      0.05
set hold_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
