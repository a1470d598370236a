source flow/lib/open.tcl

# NETLIST
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

source flow/$::env(DESIGN_NAME)/floorplan.tcl
source flow/lib/timing.tcl

set stage 1_floorplan
source flow/lib/save.tcl
