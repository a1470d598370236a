set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set top     mcf_top
set station mcf_station

# LIBRARIES
read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)

# NETLISTS
# The station's netlist defines the module that the top instantiates, so the
# top is linked flat through all four partitions.
read_verilog $::env(FLAT_STATION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set partitions [get_cells u_station*]
puts "flat $top at $corner in $mode: [llength [get_cells -hierarchical *]] instances, [llength $partitions] partitions"

# PARASITICS
# Each level's own extraction is read where it exists. A level without one
# is timed with ideal wires, and the report says so.
set missing {}
if {[file exists $::env(FLAT_TOP_SPEF)]} {
    read_spef $::env(FLAT_TOP_SPEF)
} else {
    lappend missing $top
}
if {[file exists $::env(FLAT_STATION_SPEF)]} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(FLAT_STATION_SPEF)
    }
} else {
    lappend missing $station
}
foreach level $missing {
    puts "note: no parasitics for $level, so its wires are ideal"
}

# CONSTRAINTS
# A top without its extraction has no clock tree yet, and its clock nets
# would drive thousands of pins from the port buffer. Clocks stay ideal at
# both levels then, so the partitions' own trees are not counted either.
read_sdc constraints/$top.$mode.sdc
if {[lsearch $missing $top] < 0 || [info exists ::env(FLAT_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
} else {
    puts "note: clocks are ideal at both levels"
}

# SLACK
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
puts [format "setup WNS %.3f ns TNS %.3f ns" $setup_wns $setup_tns]
puts [format "hold  WNS %.3f ns TNS %.3f ns" $hold_wns $hold_tns]

# PARTITION BOUNDARY
# The worst paths through any partition pin, in both directions, setup and
# hold.
set boundary [get_pins -of_objects $partitions]
set boundary_setup [get_property [lindex [find_timing_paths -through $boundary -path_delay max] 0] slack]
set boundary_hold  [get_property [lindex [find_timing_paths -through $boundary -path_delay min] 0] slack]
puts [format "boundary setup WNS %.3f ns, hold WNS %.3f ns" $boundary_setup $boundary_hold]
report_checks -through $boundary -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -through $boundary -path_delay min -group_path_count 3 -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# VERDICT
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FLAT TIMING FAIL at $corner in $mode"
    exit 1
}
puts "FLAT TIMING PASS at $corner in $mode"
exit 0
