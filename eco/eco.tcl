source flow/lib/open.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/route.tcl
source flow/lib/extract.tcl
source tools/hooks/hold.tcl

source eco/margins.tcl

# PARASITICS
# The start's extraction times the nets that the edit leaves alone, and the
# nets that it changes are estimated on their global routes.
set start_dir [file dirname $::env(ECO_START_DB)]
foreach corner {slow typ fast} {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
read_sdc $::env(REPORT_SDC_FILE)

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
eco_report eco_start

# NETLIST EDIT
# Fill comes out first and goes back in the finish stage, so that the new
# cells take free sites.
remove_fillers
global_route -start_incremental
source eco/edit.tcl
set stage 12_edit
source flow/lib/save.tcl

# FIRST ROUTE
# The touched nets lose their wires and are routed again, and the whole top
# is then extracted, so that the repair times every net on its own wires.
proc reroute {} {
    set rerouted 0
    dict for {name value} $::touched {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::droute_iterations -verbose 1
    return $rerouted
}
set rerouted [reroute]
puts "eco: [dict size $touched] touched nets, $rerouted of them routed before, [detailed_route_num_drvs] router violations"
extract_corners $::env(RESULTS_DIR)/12_edit
read_sdc $::env(REPORT_SDC_FILE)
eco_report eco_edit

# REPAIR
# Only new cells and the nets that the edit touched may change: every start
# cell and every other net is held, so that the repair adds buffers or sizes
# new cells and moves nothing of the start.
proc worst_slack_all {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set repair_setup [expr {[worst_slack_all max] < $eco_setup_margin}]
set repair_hold  [expr {[worst_slack_all min] < $eco_hold_margin}]
puts "eco: setup repair $repair_setup, hold repair $repair_hold, $electrical slew, capacitance and fanout violations"
if {$electrical || $repair_setup || $repair_hold} {
    set held_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_insts [$inst getName]]} {
            lappend held_insts [$inst getName]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_insts]
    set_dont_touch [get_nets $held_nets]
    global_route -start_incremental
    if {$electrical} {
        repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_cell_moves -skip_pin_swap
    }
    if {$repair_hold} {
        repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_cell_moves -skip_pin_swap {*}$hold_tool_args
    }

    # The repair's cells are new cells too, and their nets are routed
    set repair_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $new_insts $name] && [lsearch -exact -sorted $start_sorted $name] < 0} {
            dict set new_insts $name $inst
            touch_all $inst
            incr repair_cells
        }
    }
    puts "eco: $repair_cells repair cells"
    legalize $new_insts
    unset_dont_touch [get_cells $held_insts]
    unset_dont_touch [get_nets $held_nets]
    set rerouted [reroute]
    puts "eco: $rerouted nets routed again after the repair"
}
# The repair runs again on the extracted wires, electrical with the wider
# margin (eco/margins.tcl) and setup and hold as before, until the extracted
# layout meets all three or three rounds have run.
for {set round 1} {$round <= 3} {incr round} {
    extract_corners $::env(RESULTS_DIR)/12_repair
    read_sdc $::env(REPORT_SDC_FILE)
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set repair_setup [expr {[worst_slack_all max] < $eco_setup_margin}]
    set repair_hold  [expr {[worst_slack_all min] < $eco_hold_margin}]
    puts [format "eco: round %d on the extracted wires: %d slew, capacitance and fanout violations, setup %.3f ns, hold %.3f ns" \
        $round $electrical [worst_slack_all max] [worst_slack_all min]]
    if {!$electrical && !$repair_setup && !$repair_hold} {
        break
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_insts [$inst getName]]} {
            lappend held_insts [$inst getName]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_insts]
    set_dont_touch [get_nets $held_nets]
    global_route -start_incremental
    if {$electrical} {
        repair_design -slew_margin $eco_electrical_margin_again -cap_margin $eco_electrical_margin_again
    }
    if {$repair_setup || $electrical} {
        repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_cell_moves -skip_pin_swap
    }
    if {$repair_hold} {
        repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_cell_moves -skip_pin_swap {*}$hold_tool_args
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $new_insts $name] && [lsearch -exact -sorted $start_sorted $name] < 0} {
            dict set new_insts $name $inst
            touch_all $inst
        }
    }
    legalize $new_insts
    unset_dont_touch [get_cells $held_insts]
    unset_dont_touch [get_nets $held_nets]
    puts "eco: [reroute] nets routed again after round $round"
}

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

set channel [open $::env(RESULTS_DIR)/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/new_cells.txt w]
puts $channel [join [lsort [dict keys $new_insts]] \n]
close $channel

set stage 12_eco
source flow/lib/save.tcl

extract_corners $::env(RESULTS_DIR)/12_eco
read_sdc $::env(REPORT_SDC_FILE)
eco_report eco_after
