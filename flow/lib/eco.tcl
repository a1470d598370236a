source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/10_droute.odb
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/route.tcl
source flow/$::env(DESIGN_NAME)/eco.tcl
source flow/lib/extract.tcl
source tools/hooks/hold.tcl

# REPORT
proc eco_report {name} {
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/${name}_setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -digits 3 > $::env(REPORTS_DIR)/${name}_hold_fast.rpt
    foreach scene [sta::scenes] {
        puts [format "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $name [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# PARASITICS
# The detailed route's extraction, each corner's copy at its corner, times
# the routed nets as sign-off does. Nets that the repair changes are
# estimated on their global routes until the next extraction.
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/10_droute_$corner.spef
}
read_sdc $::env(REPORT_SDC_FILE)
# A level's own constraints for the repair alone
if {[file exists constraints/$::env(DESIGN_NAME).eco.sdc]} {
    read_sdc constraints/$::env(DESIGN_NAME).eco.sdc
}
eco_report eco_before

# REPAIR
# Setup and hold are repaired in the functional mode, as sign-off times it,
# and the nets that changed are routed again. Each repair runs only where an
# endpoint misses its margin, since the repair otherwise pads endpoints that
# meet it too.
proc worst_slack_all {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}
set repair_setup [expr {[worst_slack_all max] < $eco_setup_margin}]
set repair_hold  [expr {[worst_slack_all min] < $eco_hold_margin}]
# A repair buffer that the global routes let drive a long wire can break the
# capacitance or slew limit once the wire is routed and extracted.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set repair_electrical [expr {$electrical > 0}]
puts "eco: setup repair $repair_setup, hold repair $repair_hold, $electrical slew, capacitance and fanout violations"
set clock_edits [expr {[info procs eco_clock_edits] ne ""}]
if {$repair_setup || $repair_hold || $repair_electrical || $clock_edits} {
    global_route -start_incremental
    # A level's own edits of the clock tree come first, and hold is
    # repaired behind them.
    if {$clock_edits && [eco_clock_edits]} {
        detailed_placement
        set repair_hold 1
    }
    if {$repair_electrical} {
        repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_cell_moves
    }
    if {$repair_hold} {
        repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_cell_moves {*}$hold_tool_args
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
}
set violations [expr {$repair_setup || $repair_hold || $repair_electrical || $clock_edits ? [detailed_route_num_drvs] : 0}]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# SAVE BEFORE EXTRACTION
set stage 10_eco
source flow/lib/save.tcl

# TIMING ON EXTRACTED WIRES
extract_corners $::env(RESULTS_DIR)/10_eco
read_sdc $::env(REPORT_SDC_FILE)
eco_report eco_after
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations on the extracted wires"
