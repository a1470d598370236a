source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb

source flow/$::env(DESIGN_NAME)/grid.tcl

# GRID CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

source flow/lib/timing.tcl

set stage 3_grid
source flow/lib/save.tcl
