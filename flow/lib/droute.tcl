source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/9_groute.odb
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/route.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/droute_antennas.rpt]
puts "droute: $violations router violations, $antennas antenna violations"

# SAVE BEFORE EXTRACTION
# Extraction drops the router's patches, so the database and the DEF are
# written first.
set stage 10_droute
source flow/lib/save.tcl

# TIMING ON EXTRACTED WIRES
# The functional constraints hold scan_en and test_mode, as sign-off does.
source flow/lib/extract.tcl
extract_corners $::env(RESULTS_DIR)/10_droute
read_sdc $::env(REPORT_SDC_FILE)
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/droute_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::env(REPORTS_DIR)/droute_hold_fast.rpt
foreach scene [sta::scenes] {
    puts [format "droute %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
