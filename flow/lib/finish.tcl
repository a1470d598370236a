source flow/lib/cells.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl

# TIMING VIEW OF ONE CORNER
# Each view is written in a session that holds only its own corner, since
# with several corners loaded every view takes the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_db $::env(RESULTS_DIR)/final.odb
    read_liberty $::env(KIT_CELL_LIB_[string toupper $corner])
    read_liberty $::env(KIT_SRAM_LIB_[string toupper $corner])

    # The driving cell at the clock port would be counted into every arc of
    # the view, so its lines are left out of the functional constraints.
    set channel [open $::env(REPORT_SDC_FILE)]
    set kept [lsearch -all -inline -not -glob [split [read $channel] \n] "set_driving_cell*"]
    close $channel
    set view_sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.sdc
    set channel [open $view_sdc w]
    puts $channel [join $kept \n]
    close $channel
    source flow/lib/extract.tcl
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner
    write_spef $spef.raw
    read_spef [scaled_spef $spef.raw $corner $spef.spef]
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

    # ABSTRACT
    # Every layer in use is closed over the whole outline but TopMetal1, which
    # holds only the supply pins, so that the top's straps continue these.
    if {$corner eq "slow"} {
        set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
        write_abstract_lef -bloat_occupied_layers $lef
        set channel [open $lef]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set inside 0
        set skip 0
        foreach line $lines {
            if {[string trim $line] eq "OBS"} {
                set inside 1
            } elseif {$inside && [string trim $line] eq "END"} {
                set inside 0
            }
            if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set skip [expr {$layer eq "TopMetal1"}]
            }
            if {!($inside && $skip)} {
                lappend kept $line
            }
        }
        set channel [open $lef w]
        puts -nonewline $channel [join $kept \n]
        close $channel
    }
    exit
}

source $::env(KIT_DIR)/setup.tcl
# A level with an ECO stage finishes from its database, others from the
# detailed route.
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "10_droute"}]
read_db $::env(RESULTS_DIR)/$routed_stage.odb
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/route.tcl

set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/final_grid_$net.rpt
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt]
puts "finish: $antennas antenna violations"

# SAVE BEFORE EXTRACTION
# Extraction drops the router's patches, so the database and the DEF are
# written first.
set stage final
source flow/lib/save.tcl

# TIMING ON EXTRACTED WIRES
# The functional constraints hold scan_en and test_mode, as sign-off does.
source flow/lib/extract.tcl
extract_corners $::env(RESULTS_DIR)/final
read_sdc $::env(REPORT_SDC_FILE)
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::env(REPORTS_DIR)/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_limits.rpt
foreach scene [sta::scenes] {
    puts [format "finish %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area
