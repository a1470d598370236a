# Worst paths through the ECO's new cells, at one corner, on sign-off's
# parasitics of the top and with the partitions by their Liberty views
set corner $::env(PATHS_CORNER)
read_liberty $::env(PATHS_CELL_LIB)
read_liberty $::env(PATHS_SRAM_LIB)
read_liberty $::env(PATHS_PARTITION_LIB)
read_verilog $::env(PATHS_NETLIST)
link_design mcf_top
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mcf_top.func.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(PATHS_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"] {
        lappend pins $pin
    }
}
puts "paths: [llength $pins] output pins of [llength $names] new cells at $corner"
if {![llength $pins]} {
    puts "PATHS FAILED: no new cell found"
    exit 1
}
set side [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $::env(PATHS_REPORT)
set worst [get_property [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack] 0] slack]
puts [format "paths: worst %s slack through the new cells at %s: %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
