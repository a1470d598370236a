# THE ECO'S DATABASE WITH THE START'S WIRES
# The DEF that scripts/eco_wires.py splices (the ECO's cells, the routed
# touched and released nets, every other net with the start's own wiring) is
# read, checked and timed on its extracted wires. The router's own check
# runs over the whole top, since the held wires were never routed in the
# routing session.
#
# Where the timing or the electrical limits miss the ECO stage's margins,
# the repair runs as in the ECO stage: every start cell is held, and every
# net without a pin on the ECO's own cells that no pass has routed again, so
# that only the ECO's own cells are sized and only those nets buffered. The repaired netlist is then written as HELD_FIX_DEF, with the
# nets that the repair changed added to the routed ones (HELD_FIX_NETS) and
# its cells to the new ones (HELD_FIX_CELLS), and the wires stage runs
# again. Every pass saves its database as the stage 12_held, so that the
# last pass's stands.
source flow/lib/open.tcl
read_def $::env(HELD_DEF)

# SUPPLY NETS
# A database read from DEF holds no global connection rules, and the finish
# stage joins its fill cells to the supplies by them: the top's grid stage's
# rules (flow/mcf_top/grid.tcl), which the frozen design keeps as it is. Run
# 63's first sign-off found 52,944 fill pins on no net without them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/route.tcl
source flow/lib/extract.tcl
source tools/hooks/hold.tcl
source eco/margins.tcl

set block [ord::get_db_block]

proc read_names {path} {
    set channel [open $path]
    set names [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $names
}
proc write_names {path names} {
    set channel [open $path w]
    puts $channel [join [lsort -unique $names] \n]
    close $channel
}

# CHECKS
set drc_report $::env(REPORTS_DIR)/held_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/held_antennas.rpt]
puts "held: $markers router check markers, $antennas antenna violations"
if {$markers || $antennas} {
    error "held: the router's check finds $markers markers and $antennas antenna violations, see $drc_report"
}

# SAVE BEFORE EXTRACTION
# Extraction drops the router's patches, so the database and the DEF are
# written first. A pass that repairs writes its own DEF, and the stage's
# files are then those of the last pass.
set stage 12_held
source flow/lib/save.tcl

# TIMING ON THE EXTRACTED WIRES
proc held_report {name} {
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/${name}_setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -digits 3 > $::env(REPORTS_DIR)/${name}_hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${name}_limits.rpt
    foreach scene [sta::scenes] {
        puts [format "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $name [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
proc worst_slack_all {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}
extract_corners $::env(RESULTS_DIR)/12_held
read_sdc $::env(REPORT_SDC_FILE)
held_report held_$::env(HELD_PASS)
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set repair_setup [expr {[worst_slack_all max] < $eco_setup_margin}]
set repair_hold  [expr {[worst_slack_all min] < $eco_hold_margin}]
puts "held: pass $::env(HELD_PASS), setup repair $repair_setup, hold repair $repair_hold, $electrical slew, capacitance and fanout violations"

# REPAIR
set changed 0
if {($electrical || $repair_setup || $repair_hold) && $::env(HELD_PASS) < $::env(HELD_PASSES)} {
    set new_cells [read_names $::env(HELD_CELLS)]
    set masters {}
    foreach name $new_cells {
        dict set masters $name [[[$block findInst $name] getMaster] getName]
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            lappend held_insts [$inst getName]
        }
    }
    # Only the nets on the ECO's own cells may change, and the nets that
    # the passes so far routed again (HELD_ROUTED): a start net released
    # beside a violation can come back longer than the start's (run 64:
    # u_station1's scan_out[1] 150 um longer, over the capacitance limit),
    # and only a buffer of the repair's own mends it there.
    set own_nets {}
    foreach name $new_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set own_nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach path $::env(HELD_ROUTED) {
        foreach name [read_names $path] {
            if {[$block findNet $name] eq "NULL"} {
                error "held: routed net $name of $path is not in $::env(HELD_DEF)"
            }
            dict set own_nets $name 1
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $own_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_insts]
    set_dont_touch [get_nets $held_nets]
    set start_cells [lsort [lmap inst [$block getInsts] {$inst getName}]]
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
    unset_dont_touch [get_cells $held_insts]
    unset_dont_touch [get_nets $held_nets]

    # The repair's cells are new cells, and a resized cell's nets are routed
    # again, since its pins moved
    set touched_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact -sorted $start_cells $name] < 0} {
            lappend new_cells $name
            lappend touched_cells $inst
        } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend touched_cells $inst
        }
    }
    set changed [llength $touched_cells]
    if {$changed} {
        set routed {}
        foreach inst $touched_cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend routed [$net getName]
                }
            }
        }
        # Only the repair's cells are legalized: every other cell keeps its
        # place and its placement status
        set status {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact -sorted $start_cells [$inst getName]] >= 0} {
                dict set status [$inst getName] [$inst getPlacementStatus]
                $inst setPlacementStatus FIRM
            }
        }
        detailed_placement
        dict for {name value} $status {
            [$block findInst $name] setPlacementStatus $value
        }
        check_placement -verbose
        write_names $::env(HELD_FIX_NETS) $routed
        write_names $::env(HELD_FIX_CELLS) $new_cells
        write_names $::env(HELD_FIX_CHANGED) [lmap inst $touched_cells {$inst getName}]
        write_def $::env(HELD_FIX_DEF)
        puts "held: pass $::env(HELD_PASS), the repair changed $changed cells; the wires stage runs again"
    } else {
        puts "held: pass $::env(HELD_PASS), the repair changed nothing"
    }
}
if {!$changed} {
    if {$electrical || [worst_slack_all max] < 0 || [worst_slack_all min] < 0} {
        error "held: pass $::env(HELD_PASS) misses timing or the electrical limits, and no repair pass is left"
    }
}
