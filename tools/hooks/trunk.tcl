# The router keeps a net to a range of layers, and routes a net with a
# greatest length first, by a command of its own. Each net that the station
# trunk's drivers (balance_trunk_*) drive gets the range that the level sets
# in trunk_layers, and a greatest length of its pins' half perimeter and the
# share trunk_length_margin of it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set trunk_layer_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match balance_trunk_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set_net_routing -layers $trunk_layers -max_length [expr {$span * (1.0 + $trunk_length_margin)}] [get_nets [$net getName]]
        puts [format "route: %s kept to %s and %.0f um" [$net getName] $trunk_layers [expr {$span * (1.0 + $trunk_length_margin)}]]
        incr trunk_layer_nets
    }
}
puts "route: $trunk_layer_nets trunk nets kept to $trunk_layers"
