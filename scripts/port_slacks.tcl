set session $::env(PORT_SESSION)
set corner  $::env(PORT_CORNER)

# LIBRARIES
read_liberty $::env(KIT_CELL_LIB_[string toupper $corner])
read_liberty $::env(KIT_SRAM_LIB_[string toupper $corner])
read_liberty $::env(PORT_PARTITION_LIB)

# DESIGN
# The committed session reads the routed database and the constraints with
# their reference registers. The hand-off session reads only the hand-off
# views: netlist, Liberty, parasitics and the stand-alone constraints.
if {$session eq "committed"} {
    read_db $::env(PORT_DB)
} elseif {$session eq "handoff"} {
    read_verilog $::env(PORT_NETLIST)
    link_design mcf_top
} else {
    error "PORT_SESSION is committed or handoff, not $session"
}
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# WORST PATH OF EACH PORT
# The pessimism that the timer removes on a common clock path is written
# beside the slack, because only a port delay with a reference register has
# a clock path to share.
proc worst_path {port direction side} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set far [expr {$direction eq "in" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            set worst [list $slack [sta::time_sta_ui [$path crpr]] [get_full_name $far]]
        }
    }
    return $worst
}

set channel [open $::env(PORT_TABLE) w]
puts $channel "port\tdirection\tside\tslack\tcrpr\tfar_end"
set timed 0
foreach direction {in out} {
    set ports {}
    foreach object [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
        dict set ports [get_full_name $object] $object
    }
    foreach port [lsort -dictionary [dict keys $ports]] {
        foreach side {max min} {
            set worst [worst_path [dict get $ports $port] $direction $side]
            if {[llength $worst]} {
                lassign $worst slack crpr far
                puts $channel [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $port $direction $side $slack $crpr $far]
                incr timed
            } else {
                puts $channel "$port\t$direction\t$side\tnone\tnone\t-"
            }
        }
    }
}
close $channel
puts "port slacks: $session at $corner, $timed port paths in $::env(PORT_TABLE)"
