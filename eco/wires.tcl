# ROUTE THE TOUCHED NETS AROUND THE START'S WIRES
# The ECO stage's router also moved wires of nets that the edit left alone
# (run 62: 1,147 nets rerouted for 267 touched). This session reads a DEF in
# which every net but those named in WIRES_NETS has the wiring of the base
# (scripts/eco_wires.py prepare): on the first pass the start's own, with
# the nets that the edit touched named; on a later pass the pass before's,
# with the nets that its repair changed named. The named nets lose their
# wires and are routed globally in the incremental mode, which counts the
# held wires as they lie. The held nets then become special nets, with
# their wires' shapes as special wires, so that the detailed router treats
# them as fixed. The routed nets are spliced back into the DEF (eco_wires.py
# splice). A held net is released and routed again only where its wiring
# meets a cell named in WIRES_CELLS or covers a named net's pin, or where
# the router reports a violation against it or beside it.
source flow/lib/open.tcl
read_def $::env(WIRES_DEF)
source flow/$::env(DESIGN_NAME)/route.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc read_names {path} {
    set channel [open $path]
    set names [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $names
}

set released {}
foreach name [read_names $::env(WIRES_NETS)] {
    dict set released $name touched
}
set touched_count [dict size $released]

# BLOCKED PINS
# A held wire on Metal1 or a Via1 inside a new cell's box (widened by
# Metal1's spacing) would meet the new cell's pins, and a held wire on
# Metal1, Via1 or Metal2 over a pin of a touched net leaves the router no
# way into that pin: new cells went into free sites under the start's
# Metal2 wires. Such held nets are released and routed with the touched ones.
set metal1 [$tech findLayer Metal1]
set halo [$metal1 getSpacing]
set new_boxes {}
foreach name [read_names $::env(WIRES_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "wires: new cell $name is not in $::env(WIRES_DEF)"
    }
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set pin_boxes {}
dict for {name cause} $released {
    foreach iterm [[$block findNet $name] getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether a wire has a shape on the given layers (a via by its bottom layer)
# inside one of the boxes
proc wire_meets {wire boxes layers} {
    set near {}
    set bbox [box_list [$wire getBBox]]
    foreach box $boxes {
        if {[overlaps $bbox $box]} {
            lappend near $box
        }
    }
    if {![llength $near]} {
        return 0
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} {
            continue
        }
        set rect [box_list [$shape getBox]]
        foreach box $near {
            if {[overlaps $rect $box]} {
                return 1
            }
        }
    }
    return 0
}

# A held net's wire becomes special wiring of the same shapes. The router
# keeps only a layer's own spacing from special wiring, so a wire of a net
# with a non-default rule (the clock tree's double spacing) is widened at its
# sides by what the rule's spacing adds, so that the routed nets keep the
# rule's spacing from it as they did from the start's clock wires. Each side
# grows only as far as the layer's spacing to the nearest fixed shape beside
# it allows (held wires, supply wiring), and only from Metal3 up, above the
# cells' pins and their first vias. The widened shapes live only in this
# session; the splice takes the base's own.
set bucket_size 5000                        ;# database units
proc bucket_keys {layer box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set gx [expr {$x0 / $::bucket_size}]} {$gx <= $x1 / $::bucket_size} {incr gx} {
        for {set gy [expr {$y0 / $::bucket_size}]} {$gy <= $y1 / $::bucket_size} {incr gy} {
            lappend keys "$layer,$gx,$gy"
        }
    }
    return $keys
}
set fixed {}
proc add_fixed {owner layer box} {
    foreach key [bucket_keys $layer $box] {
        dict lappend ::fixed $key [list $owner {*}$box]
    }
}
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set box [box_list [$shape getBox]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via [[$via getBottomLayer] getName] $box]
            lappend shapes [list via [[$via getTopLayer] getName] $box]
        } else {
            lappend shapes [list wire [[$shape getTechLayer] getName] $box]
        }
    }
    return $shapes
}

# How far one side of a wire may grow, piece by piece along it: a list of
# {from to growth}. A fixed shape of another owner beside the side limits
# the growth to the layer's spacing from it, and a shape that reaches the
# wire's own span to none, each only along the shape's own extent widened by
# the spacing; an area where the router met the widened wire limits it to
# none along the area. The rest of the side grows in full, so that one
# neighbour or one violation no longer narrows a whole branch.
set grid 5                                  ;# manufacturing grid, database units
proc side_pieces {owner layer box grow spacing side areas} {
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set probe [expr {$grow + $spacing}]
    if {$horizontal} {
        set a0 $x0
        set a1 $x1
        set edge [expr {$side eq "low" ? $y0 : $y1}]
        set outer [expr {$side eq "low" ? $y0 - $probe : $y1 + $probe}]
        set area [list [expr {$x0 - $spacing}] [expr {min($edge, $outer)}] [expr {$x1 + $spacing}] [expr {max($edge, $outer)}]]
    } else {
        set a0 $y0
        set a1 $y1
        set edge [expr {$side eq "low" ? $x0 : $x1}]
        set outer [expr {$side eq "low" ? $x0 - $probe : $x1 + $probe}]
        set area [list [expr {min($edge, $outer)}] [expr {$y0 - $spacing}] [expr {max($edge, $outer)}] [expr {$y1 + $spacing}]]
    }
    # grown area, used to find the obstacles that touch the side at all
    lassign $area ax0 ay0 ax1 ay1
    set limits {}
    set items {}
    foreach key [bucket_keys $layer $area] {
        if {[dict exists $::fixed $key]} {
            lappend items {*}[dict get $::fixed $key]
        }
    }
    foreach item [lsort -unique $items] {
        lassign $item other ox0 oy0 ox1 oy1
        if {$other eq $owner || ![overlaps $area [list $ox0 $oy0 $ox1 $oy1]]} {
            continue
        }
        if {$horizontal} {
            set from [expr {$ox0 - $spacing}]
            set to [expr {$ox1 + $spacing}]
            set gap [expr {$side eq "low" ? $y0 - $oy1 : $oy0 - $y1}]
        } else {
            set from [expr {$oy0 - $spacing}]
            set to [expr {$oy1 + $spacing}]
            set gap [expr {$side eq "low" ? $x0 - $ox1 : $ox0 - $x1}]
        }
        lappend limits [list $from $to [expr {max(0, $gap - $spacing)}]]
    }
    foreach narrow $areas {
        lassign $narrow nx0 ny0 nx1 ny1
        if {![overlaps $area $narrow]} {
            continue
        }
        if {$horizontal} {
            lappend limits [list $nx0 $nx1 0]
        } else {
            lappend limits [list $ny0 $ny1 0]
        }
    }
    set points [list $a0 $a1]
    foreach limit $limits {
        lassign $limit from to value
        set from [expr {int(floor(double($from) / $::grid)) * $::grid}]
        set to [expr {int(ceil(double($to) / $::grid)) * $::grid}]
        if {$from > $a0 && $from < $a1} {
            lappend points $from
        }
        if {$to > $a0 && $to < $a1} {
            lappend points $to
        }
    }
    set points [lsort -integer -unique $points]
    set pieces {}
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        set p [lindex $points $i]
        set q [lindex $points [expr {$i + 1}]]
        set value $grow
        foreach limit $limits {
            lassign $limit from to limit_value
            if {$from < $q && $to > $p} {
                set value [expr {min($value, $limit_value)}]
            }
        }
        set value [expr {($value / $::grid) * $::grid}]
        if {[llength $pieces] && [lindex $pieces end 2] == $value && [lindex $pieces end 1] == $p} {
            lset pieces end 1 $q
        } else {
            lappend pieces [list $p $q $value]
        }
    }
    return $pieces
}

# The shapes of a held net's wire, kept so that its special wiring can be
# made again at its own size
set held_shapes {}
proc make_special {net} {
    set wire [$net getWire]
    set shapes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list wire [$shape getTechLayer] {*}[box_list [$shape getBox]]]
        }
    }
    dict set ::held_shapes [$net getName] $shapes
    odb::dbWire_destroy $wire
    $net setSpecial
    build_special $net 1
}

# Areas where a held clock wire keeps its own size, since the router found
# a violation there against its widened shape
set narrow_areas {}
proc build_special {net widen} {
    set rule [$net getNonDefaultRule]
    set name [$net getName]
    set areas [expr {[dict exists $::narrow_areas $name] ? [dict get $::narrow_areas $name] : {}}]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [dict get $::held_shapes $name] {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
            continue
        }
        lassign $item kind layer x0 y0 x1 y1
        set box [list $x0 $y0 $x1 $y1]
        odb::dbSBox_create $swire $layer {*}$box NONE
        set grow 0
        if {$widen && $rule ne "NULL" && [$layer getName] ni {Metal1 Metal2}} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
            }
        }
        if {!$grow} {
            continue
        }
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        foreach side {low high} {
            foreach piece [side_pieces $name [$layer getName] $box $grow [$layer getSpacing] $side $areas] {
                lassign $piece from to value
                if {$value <= 0} {
                    continue
                }
                if {$horizontal} {
                    set grown [expr {$side eq "low" ? [list $from [expr {$y0 - $value}] $to $y0] : [list $from $y1 $to [expr {$y1 + $value}]]}]
                } else {
                    set grown [expr {$side eq "low" ? [list [expr {$x0 - $value}] $from $x0 $to] : [list $x1 $from [expr {$x1 + $value}] $to]}]
                }
                odb::dbSBox_create $swire $layer {*}$grown NONE
                incr ::grown_pieces
            }
        }
    }
}
set grown_pieces 0

# GLOBAL ROUTE OF THE RELEASED NETS
# The global router's incremental mode counts the held nets' wires as they
# lie. Routed from scratch with the held wires as fixed shapes, it took each
# fixed wire for more tracks than it fills and sent long nets round by up to
# 2.4 mm.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $released $name]} {
        odb::dbWire_destroy $wire
    } elseif {[wire_meets $wire $new_boxes {Metal1}]} {
        dict set released $name new_cell
        odb::dbWire_destroy $wire
    } elseif {[wire_meets $wire $pin_boxes {Metal1 Metal2}]} {
        dict set released $name touched_pin
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# HELD NETS AS SPECIAL WIRING
# The fixed shapes beside which the clock wires may grow: the held wires and
# the supply wiring
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    add_fixed [$net getName] [[$via getBottomLayer] getName] [box_list $sbox]
                    add_fixed [$net getName] [[$via getTopLayer] getName] [box_list $sbox]
                } else {
                    add_fixed [$net getName] [[$sbox getTechLayer] getName] [box_list $sbox]
                }
            }
        }
        continue
    }
    if {[$net isSpecial] || [dict exists $released [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach item [wire_shapes [$net getWire]] {
        lassign $item kind layer box
        add_fixed [$net getName] $layer $box
    }
}
set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $released $name]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    make_special $net
    dict set held $name 1
}
puts "wires: $grown_pieces pieces widen the held clock wires"
puts "wires: [dict size $held] nets held as special wiring, [expr {[dict size $released] - $touched_count}] released where their wires meet new cells or touched pins"

# DETAILED ROUTE
# Where the router reports a violation against a held net, that net is
# released too (its special wiring removed) and the route is repaired
# incrementally. A held net with a non-default rule is not released: its
# special wiring is made again, at its own size only beside the violation.
set drc_report $::env(REPORTS_DIR)/wires_$::env(HELD_PASS)_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $droute_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "wires: round 0, $violations router violations"
for {set round 1} {$violations && $round <= 8} {incr round} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set more {}
    set narrowed {}
    # Each violation's plain held nets are released, and where it names
    # only a held clock net, that net's wires go back to their own size
    # within 2 um of it. A violation between routed nets alone releases the
    # held nets beside it, so that the router has room to mend it.
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker -> x0 y0 x1 y1 layer]} {
            error "wires: unparsed violation in $drc_report: $marker"
        }
        set margin 2.0
        set area [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
        set names {}
        foreach item [regexp -all -inline {net:\S+} $marker] {
            set name [string range $item 4 end]
            if {[dict exists $held $name]} {
                lappend names $name
            }
        }
        if {![llength $names]} {
            foreach key [bucket_keys $layer $area] {
                if {![dict exists $fixed $key]} {
                    continue
                }
                foreach item [dict get $fixed $key] {
                    set name [lindex $item 0]
                    if {[dict exists $held $name] && [overlaps $area [lrange $item 1 4]] && $name ni $names} {
                        lappend names $name
                    }
                }
            }
        }
        # Plain held nets are released first; a clock net goes back to its
        # own size, and only inside the violation's area, where no plain
        # held net is there to make room.
        set plain {}
        set clocks {}
        foreach name $names {
            if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
                lappend clocks $name
            } else {
                lappend plain $name
            }
        }
        foreach name $plain {
            dict set more $name 1
        }
        if {![llength $plain]} {
            foreach name $clocks {
                dict lappend narrow_areas $name $area
                dict set narrowed $name 1
            }
        }
    }
    if {![dict size $more] && ![dict size $narrowed]} {
        break
    }
    dict for {name value} $narrowed {
        set net [$block findNet $name]
        $net destroySWires
        build_special $net 1
    }
    global_route -start_incremental
    dict for {name value} $more {
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        dict unset held $name
        dict set released $name violation
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter $droute_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    puts "wires: round $round, [dict size $more] held nets released, [dict size $narrowed] clock nets' wires back to their own size where the router met them, $violations router violations"
}

set channel [open $::env(WIRES_RELEASED) w]
puts $channel [join [lsort [dict keys $released]] \n]
close $channel
set counts {}
dict for {name cause} $released {
    dict incr counts $cause
}
puts "wires: [dict size $released] nets routed by this pass: $counts"

# The held nets leave the DEF without wiring (the splice gives them the
# base's own), since the DEF writer can't write every patch as a special
# wire.
dict for {name value} $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
}
write_def $::env(WIRES_OUT)
if {$violations} {
    error "wires: $violations router violations remain, see $drc_report"
}
