# EDGE PINS
# Places the bits of the named ports in the order given, bits of a bus in
# rising index, north to south on the west and east edges and west to east on
# the south and north edges, centred on the given coordinate along the edge.
# A name given with a slice width, as {name width}, places its bits slice
# by slice: bit b of every slice of that width together, in rising b.
proc place_edge_pins {names edge layer pitch centre} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bits {}
    foreach entry $names {
        lassign $entry name slice
        set group {}
        foreach bterm [$block getBTerms] {
            set term [$bterm getName]
            if {$term eq $name} {
                lappend group [list -1 $term]
            } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $term -> index]} {
                lappend group [list $index $term]
            }
        }
        if {$group eq ""} {
            error "no port matches $name"
        }
        if {$slice ne ""} {
            set group [lmap bit $group {
                lassign $bit index term
                list [expr {($index % $slice) * 100000 + $index / $slice}] $term
            }]
        }
        foreach bit [lsort -integer -index 0 $group] {
            lappend bits [lindex $bit 1]
        }
    }

    set die [$block getDieArea]
    set span [expr {([llength $bits] - 1) * $pitch}]
    set start [expr {round(($centre - $span / 2.0) / $pitch) * $pitch}]
    set step $pitch
    switch $edge {
        west  { set fixed [expr {[$die xMin] / double($dbu)}] }
        east  { set fixed [expr {[$die xMax] / double($dbu)}] }
        south { set fixed [expr {[$die yMin] / double($dbu)}] }
        north { set fixed [expr {[$die yMax] / double($dbu)}] }
    }
    if {$edge in {west east}} {
        set start [expr {$start + $span}]
        set step [expr {-$pitch}]
    }
    set along $start
    foreach bit $bits {
        if {$edge in {west east}} {
            set location [list $fixed $along]
        } else {
            set location [list $along $fixed]
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
    return [llength $bits]
}
