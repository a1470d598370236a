set session $::env(VIEW_SESSION)
set corner  $::env(VIEW_CORNER)

# LIBRARIES AND DESIGN
# The netlist session reads the routed top from the hand-off folder with the
# partitions by their Liberty views. The view session reads the top's own
# Liberty view, instantiated once in a wrapper with the top's ports. Both
# read the kit's cells, which the driving cell of the constraints names.
read_liberty $::env(KIT_CELL_LIB_[string toupper $corner])
if {$session eq "netlist"} {
    read_liberty $::env(KIT_SRAM_LIB_[string toupper $corner])
    read_liberty $::env(VIEW_PARTITION_LIB)
    read_verilog $::env(VIEW_NETLIST)
    link_design mcf_top
    read_spef $::env(VIEW_SPEF)
} elseif {$session eq "view"} {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design mcf_top_view
} else {
    error "VIEW_SESSION is netlist or view, not $session"
}

# CLOCK SLEWS
# The view's arcs count from the clock at its pin. The driving cell of the
# constraints would see that pin as one lumped capacitance and the routed
# clock net as its RC, and clk_core would reach the view about 35 ps later
# than the routed tree at the slow corner. Both sessions therefore drive the
# clock ports ideally, at time zero, with the slew that the driving cell
# gives into the view's clock pin. The view session measures it and links
# again, which clears the constraints.
set slews $::env(VIEW_CLOCK_SLEWS)
if {$session eq "view"} {
    read_sdc $::env(VIEW_SDC)
    set channel [open $slews w]
    foreach clock [all_clocks] {
        set source [lindex [get_property $clock sources] 0]
        set pin [get_pins u_view/[get_full_name $source]]
        set vertex [lindex [$pin vertices] 0]
        set measured {}
        foreach edge {rise fall} {
            lappend measured [format %.4f [sta::time_sta_ui [$vertex slew $edge max]]]
        }
        puts $channel "[get_full_name $source] $measured"
    }
    close $channel
    link_design mcf_top_view
}

# SESSION CONSTRAINTS
# The hand-off constraints as they stand, but for the driving cell on the
# clock ports.
set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set changed [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$changed == 0} {
    error "$::env(VIEW_SDC) sets no driving cell on \[all_inputs\]"
}
set session_sdc [file rootname $::env(VIEW_TABLE)].sdc
set channel [open $session_sdc w]
puts $channel $text
close $channel
read_sdc $session_sdc
set_propagated_clock [all_clocks]

set channel [open $slews]
set measured {}
foreach line [split [string trim [read $channel]] \n] {
    dict set measured [lindex $line 0] [lrange $line 1 2]
}
close $channel
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {![dict exists $measured $source]} {
        error "$slews gives no slew for $source"
    }
    lassign [dict get $measured $source] rise fall
    set_input_transition -rise $rise [get_ports $source]
    set_input_transition -fall $fall [get_ports $source]
}

# WORST PATH OF EACH ARC
# An arc is a port, a clock, a side and the edge at the port. On the netlist
# a path under a bound that ignores clock latency is timed without the clock
# tree, which the view's arc counts, so it also gets the early clock arrival
# at its register.
proc register_latency {pin} {
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate direction] ne "input" || ![sta::is_clock $candidate]} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$candidate vertices] 0] rise min]
        if {$path ne "NULL" && $path ne ""} {
            return [sta::time_sta_ui [$path arrival]]
        }
    }
    error "no clock arrives at the register of [get_full_name $pin]"
}

proc worst_path {port direction clock side edge} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
            -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
            -group_path_count 1 -sort_by_slack]
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} {
            continue
        }
        set far [expr {$direction eq "in" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        set latency 0.0
        if {$::session eq "netlist" && [$path is_path_delay]} {
            set latency [register_latency $far]
        }
        set worst [list $slack [$path path_group_name] $latency [get_full_name $far]]
    }
    return $worst
}

# ONE ROW AN ARC
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set channel [open $::env(VIEW_TABLE) w]
puts $channel "port\tdirection\tclock\tside\tedge\tslack\tgroup\tlatency\tfar_end"
set timed 0
foreach direction {in out} {
    set ports {}
    foreach object [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}] {
        dict set ports [get_full_name $object] $object
    }
    foreach port [lsort -dictionary [dict keys $ports]] {
        foreach clock $clocks {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set worst [worst_path [dict get $ports $port] $direction [get_clocks $clock] $side $edge]
                    if {![llength $worst]} {
                        continue
                    }
                    lassign $worst slack group latency far
                    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%s\t%.4f\t%s" \
                        $port $direction $clock $side $edge $slack $group $latency $far]
                    incr timed
                }
            }
        }
    }
}
close $channel
puts "view slacks: $session at $corner, $timed arcs in $::env(VIEW_TABLE)"
