# SESSION
source flow/lib/cells.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl
source $::env(KIT_DIR)/setup.tcl
if {[info exists partition_master]} {
    read_lef $::env(PARTITION_DIR)/$partition_master.lef
    foreach corner {slow typ fast} {
        read_liberty -corner $corner $::env(PARTITION_DIR)/${partition_master}_$corner.lib
    }
}
read_db $::env(RESULTS_DIR)/final.odb

# PARASITICS
# The flow's extraction by corner, done here or read from the finish stage's
# copies, or one SPEF for every corner as the flow read it before run 32.
switch $::env(SPEF_MODE) {
    extract {
        source $::env(KIT_DIR)/rc.tcl
        source flow/lib/extract.tcl
        extract_corners $::env(OUT_DIR)/$::env(DESIGN_NAME)
    }
    corners {
        foreach corner {slow typ fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/final_$corner.spef
        }
    }
    single {
        read_spef $::env(SPEF)
    }
    default {
        error "slack_correlation: unknown SPEF_MODE $::env(SPEF_MODE)"
    }
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINT SLACK
set channel [open $::env(ENDPOINTS)]
set lines [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(OUT_DIR)/flow_slack.tsv w]
foreach line $lines {
    lassign [split $line \t] side corner endpoint
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq ""} {
        error "slack_correlation: no pin or port $endpoint"
    }
    set ends [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        error "slack_correlation: no $side path to $endpoint at $corner"
    }
    puts $out [join [list $side $corner $endpoint [format %.6f [expr {[[lindex $ends 0] slack] * 1e9}]]] \t]
}
close $out
