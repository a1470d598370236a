# MARGINS
# The flow's extraction by corner reads at most 7 ps more setup slack and
# 19 ps more hold slack than sign-off on the 100 worst endpoints of each
# check and corner of both levels in runs 50 and 52 (design plan, Flow and
# sign-off extraction). The margins cover that and the fill that finishing
# adds.
set eco_setup_margin 0.03
set eco_hold_margin  0.03
set eco_electrical_margin 10               ;# percent under the slew and capacitance limits
