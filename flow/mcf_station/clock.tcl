# CLOCK TREE
# The cell libraries set a fanout limit of 8 on every net, clock nets
# included, so no leaf cluster may be larger.
set cts_cluster_size 8
set cts_max_skew     0.15                   ;# 1.5% of the period

# CLOCK GATES
# Moving the station's gates to their registers raised its skew at the fast
# corner from 0.094 to 0.115 ns, and no short path needs it, so they stay.
set gate_span_max   0.0                 ;# gates stay where placement put them

# REPAIR BEHIND THE TREE
set setup_margin     0.0
set hold_margin      0.05
set hold_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The SRAM inputs get 0.1 ns of hold margin on top of the clock uncertainty,
# because the macro's fast view stands in from -55 C.
set sram_clock_pins  {A_CLK B_CLK}
set sram_hold_margin 0.1

# TARGETS
# Registers' clock skew at each corner (design plan, Clock distribution):
# the setup uncertainty at the slow corner, and at the fast corner what a
# register-to-register link meets hold with, without a delay cell.
set clock_skew_target_slow 0.30
set clock_skew_target_fast 0.15
