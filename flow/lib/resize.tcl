source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/5_stitch.odb
source flow/lib/timing.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
report_design_area

set stage 6_resize
source flow/lib/save.tcl
