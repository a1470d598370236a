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
# Each level's own extraction is read. A level without one fails the check,
# unless FLAT_IDEAL_WIRES asks for ideal wires, as on a placed level.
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
    if {![info exists ::env(FLAT_IDEAL_WIRES)]} {
        puts "FLAT TIMING FAILED: no parasitics for $level"
        exit 1
    }
    puts "note: no parasitics for $level, so its wires are ideal"
}

# CONSTRAINTS
# A level without its clock tree would drive thousands of clock pins from one
# buffer. Clocks stay ideal at both levels then, so the partitions' own trees
# are not counted either. Behind the trees the constraints are read again,
# because the port delays count from the mean clock arrival, here over the
# registers of both levels.
read_sdc constraints/$top.$mode.sdc
set widest 0
foreach net [get_nets -of_objects [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]] {
    set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$sinks > $widest} {
        set widest $sinks
    }
}
if {$widest <= 64 || [info exists ::env(FLAT_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/$top.$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    puts "note: one clock net drives $widest pins, so clocks are ideal at both levels"
}

# SLACK
# Port budgets count from the mean clock arrival, which a flat run takes over
# the registers of both levels and the top's own sign-off over the top's
# registers alone. Paths from and to ports are reported here, and the verdict
# rests on the paths between registers, which only a flat run sees whole.
proc slack_figures {paths} {
    set worst ""
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        set worst 1e30
    }
    return [list $worst $total]
}

set registers [all_registers]
foreach {side delay} {setup max hold min} {
    lassign [slack_figures [find_timing_paths -path_delay $delay -group_path_count 1]] all_worst
    set all_total [total_negative_slack -$delay]
    lassign [slack_figures [find_timing_paths -from $registers -to $registers -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] negative internal_total
    lassign [slack_figures [find_timing_paths -from $registers -to $registers -path_delay $delay -group_path_count 1]] internal_worst
    set wns($side) $internal_worst
    puts [format "%-5s WNS %.3f ns TNS %.3f ns between registers, WNS %.3f ns TNS %.3f ns with the ports" \
        $side $internal_worst $internal_total $all_worst $all_total]
}

# PARTITION BOUNDARY
# The worst paths through any partition pin, in both directions
set boundary [get_pins -of_objects $partitions]
lassign [slack_figures [find_timing_paths -through $boundary -path_delay max]] boundary_setup
lassign [slack_figures [find_timing_paths -through $boundary -path_delay min]] boundary_hold
puts [format "boundary setup WNS %.3f ns, hold WNS %.3f ns" $boundary_setup $boundary_hold]
report_checks -through $boundary -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -through $boundary -path_delay min -group_path_count 3 -digits 3
report_checks -from $registers -to $registers -path_delay max -group_path_count 1 -digits 3
report_checks -from $registers -to $registers -path_delay min -group_path_count 1 -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# VERDICT
if {$wns(setup) < 0 || $wns(hold) < 0 || $boundary_setup < 0 || $boundary_hold < 0} {
    puts "FLAT TIMING FAIL at $corner in $mode"
    exit 1
}
puts "FLAT TIMING PASS at $corner in $mode"
exit 0
