# AREA MEASURES
# Utilization is cell area over the core less the macros and the plain
# channels between partitions stacked one above the other.
proc width {box} {
    return [expr {[$box xMax] - [$box xMin]}]
}

proc height {box} {
    return [expr {[$box yMax] - [$box yMin]}]
}

proc free_area {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set area [expr {[width $core] * double([height $core])}]
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set area [expr {$area - [width $box] * double([height $box])}]
            lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set parts [lsort -integer -index 1 $parts]
    for {set k 1} {$k < [llength $parts]} {incr k} {
        lassign [lindex $parts [expr {$k - 1}]] x0 y0 x1 y1
        lassign [lindex $parts $k] u0 v0 u1 v1
        if {$x0 == $u0 && $v0 > $y1} {
            set area [expr {$area - ($v0 - $y1) * double($x1 - $x0)}]
        }
    }
    return [expr {$area / ($dbu * $dbu)}]
}

proc cell_area {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return [expr {$area / ($dbu * $dbu)}]
}
