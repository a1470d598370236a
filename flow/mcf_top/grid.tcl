# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION STRAPS
# The top's TopMetal1 straps take the pitch, width and offset of the
# partitions' own, so that the straps in the channels meet theirs end to end.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend names [$inst getName]
    }
}
set partition [lindex [lsort $names] 0]
set partition_x [lindex [[$block findInst $partition] getLocation] 0]
set straps {}
foreach net {VDD VSS} {
    set lows {}
    foreach mpin [[[$db findMaster $partition_master] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] > [$box dx]} {
                lappend lows [$box xMin]
                set strap_width [$box dx]
            }
        }
    }
    dict set straps $net [lsort -unique -integer $lows]
}
set vdd [dict get $straps VDD]
set vss [dict get $straps VSS]
set strap_pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
set core_llx [[$block getCoreArea] xMin]
if {[lindex $vdd 0] < [lindex $vss 0]} {
    set first POWER
    set first_x [lindex $vdd 0]
    set second_x [lindex $vss 0]
} else {
    set first GROUND
    set first_x [lindex $vss 0]
    set second_x [lindex $vdd 0]
}
set strap_offset  [expr {($partition_x + $first_x - $core_llx) % $strap_pitch}]
set strap_spacing [expr {$second_x - $first_x - $strap_width}]
puts [format "grid: TopMetal1 straps %.2f um wide at a pitch of %.2f um, offset %.2f um" \
    [expr {$strap_width / double($dbu)}] [expr {$strap_pitch / double($dbu)}] [expr {$strap_offset / double($dbu)}]]

# CORE GRID
# The strips' rails rise to TopMetal1 straps on the partitions' pitch, which
# every strip is wide enough to hold for both supplies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with $first
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [expr {$strap_width / double($dbu)}] \
    -pitch [expr {$strap_pitch / double($dbu)}] -offset [expr {$strap_offset / double($dbu)}] \
    -spacing [expr {$strap_spacing / double($dbu)}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

pdngen

# CHANNEL JOINTS
# The grid generator keeps its straps off the partitions, so the joints are
# drawn here. TopMetal1 pieces continue every partition strap across each
# channel, and a Metal5 strap of each supply runs along each channel from the
# west strip to the east strip, with a via wherever it crosses TopMetal1 of
# its own net. Each Metal5 strap is centred on a strip rail of its own net,
# so that it clears the rail vias of the other supply.
set tech [$db getTech]
set tm1  [$tech findLayer TopMetal1]
set m5   [$tech findLayer Metal5]
set joint_rule ""
foreach rule [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        if {[[[$rule getViaLayerRule $index] getLayer] getName] eq "TopVia1"} {
            set joint_rule $rule
        }
    }
}
if {$joint_rule eq ""} {
    error "grid: the technology has no via rule for TopVia1"
}
set joint [odb::dbVia_create $block joint_m5_tm1]
$joint setViaGenerateRule $joint_rule
set params [odb::dbViaParams]
$params setBottomLayer $m5
$params setCutLayer [$tech findLayer TopVia1]
$params setTopLayer $tm1
$params setXCutSize 420
$params setYCutSize 420
$params setXCutSpacing 420
$params setYCutSpacing 420
foreach side {XBottom YBottom XTop YTop} {
    $params set${side}Enclosure 530
}
$params setNumCutRows 4
$params setNumCutCols 4
$joint setViaParams $params

set bottoms [lsort -integer [lmap name $names {[[$block findInst $name] getBBox] yMin}]]
set tops    [lsort -integer [lmap name $names {[[$block findInst $name] getBBox] yMax}]]
set core [$block getCoreArea]
set m5_width [expr {round($m5_strap_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
# A row in R0 has VSS at its foot and VDD at its head, a flipped row the
# other way round.
set rail_nets {}
foreach strip_row [$block getRows] {
    set y [lindex [$strip_row getOrigin] 1]
    set foot [expr {[$strip_row getOrient] eq "R0" ? "VSS" : "VDD"}]
    dict set rail_nets $y $foot
    dict set rail_nets [expr {$y + $row}] [expr {$foot eq "VSS" ? "VDD" : "VSS"}]
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set columns {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $tm1 && [$box dy] > [$box dx]} {
                lappend columns [$box xMin]
            }
        }
    }
    foreach x [dict get $straps $net] {
        lappend columns [expr {$partition_x + $x}]
    }
    set top_vias {}
    foreach existing [$supply getSWires] {
        foreach box [$existing getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getTopLayer] getName] eq "TopMetal1"} {
                lappend top_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $supply ROUTED]
    for {set k 0} {$k < 3} {incr k} {
        set low  [lindex $tops $k]
        set high [lindex $bottoms [expr {$k + 1}]]
        foreach x [dict get $straps $net] {
            set x [expr {$partition_x + $x}]
            odb::dbSBox_create $swire $tm1 $x $low [expr {$x + $strap_width}] $high STRIPE
        }
        # The VDD strap takes the lowest VDD rail that keeps it in the
        # channel, and the VSS strap the first VSS rail three rows above it.
        if {$net eq "VDD"} {
            set rail [expr {[$core yMin] + int(ceil(($low + $m5_width / 2 + 500 - [$core yMin]) / double($row))) * $row}]
            if {[dict get $rail_nets $rail] ne $net} {
                set rail [expr {$rail + $row}]
            }
            dict set vdd_rails $k $rail
        } else {
            set rail [expr {[dict get $vdd_rails $k] + 3 * $row}]
        }
        if {$rail + $m5_width / 2 > $high} {
            error "channel $k has no room for both Metal5 straps"
        }
        set y [expr {$rail - $m5_width / 2}]
        odb::dbSBox_create $swire $m5 [$core xMin] $y [$core xMax] [expr {$y + $m5_width}] STRIPE
        foreach x [lsort -unique -integer $columns] {
            set centre [expr {$x + $strap_width / 2}]
            set taken 0
            foreach box $top_vias {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $centre && $centre <= $x1 && $y0 <= $rail && $rail <= $y1} {
                    set taken 1
                }
            }
            if {!$taken} {
                odb::dbSBox_create $swire $joint $centre $rail STRIPE
            }
        }
    }
}
