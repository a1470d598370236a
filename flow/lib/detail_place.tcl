source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/6_resize.odb

# The placed design is judged in functional mode.
read_sdc $::env(REPORT_SDC_FILE)
source $::env(KIT_DIR)/rc.tcl
source $::env(KIT_DIR)/$kit_routing

set block [ord::get_db_block]

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# UTILIZATION
source flow/lib/area.tcl
puts [format "placed: cells %.0f um2, utilization %.1f%%" [cell_area $block] [expr {100 * [cell_area $block] / [free_area $block]}]]

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/hold_fast.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

set stage 7_place
source flow/lib/save.tcl
