source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/10_droute.odb
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/route.tcl

# ECO ON THE ROUTED DATABASE
# The last setup and hold misses on extracted wires are repaired in rounds:
# each round resizes and buffers on the extraction, routes the touched nets
# again and extracts once more, and a round that makes timing worse is
# undone. Setup is repaired in the functional mode, as sign-off times it.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $::env(RC_RULES)]
unset_case_analysis [get_ports {scan_en test_mode}]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

set stage 10_eco
source flow/lib/save.tcl

# TIMING ON EXTRACTED WIRES
read_sdc $::env(REPORT_SDC_FILE)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RESULTS_DIR)/10_eco.spef
read_spef $::env(RESULTS_DIR)/10_eco.spef
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/eco_setup_slow.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::env(REPORTS_DIR)/eco_hold.rpt
foreach scene [sta::scenes] {
    puts [format "eco %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
