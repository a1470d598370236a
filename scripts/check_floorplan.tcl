source flow/lib/open.tcl
source flow/lib/area.tcl

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}
proc note {text} {
    puts "     $text"
}

# PLACED DESIGN
read_def $::env(PLACED_DEF)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts "check of [$block getName] in $::env(PLACED_DEF)"

# UTILIZATION
# The swapped netlist before placement gives the starting figure, over the
# same free area as the placed design.
set channel [open $::env(START_DEF)]
set inside 0
set start_area 0.0
foreach line [split [read $channel] \n] {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
}
close $channel
set start  [expr {$start_area / [free_area $block]}]
set placed [expr {[cell_area $block] / [free_area $block]}]
note [format "utilization %.1f%% at the start, %.1f%% placed" [expr {100 * $start}] [expr {100 * $placed}]]
if {$start < $core_utilization - 0.01} {
    miss [format "starting utilization %.1f%% is under the %.0f%% target" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
if {[info exists sram_master] && $start > $core_utilization + 0.01} {
    miss [format "starting utilization %.1f%% is over the %.0f%% target" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
if {$placed > $placed_utilization_max} {
    miss [format "placed utilization %.1f%% is over %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
}

# MACROS AND KEEP-OUTS
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macros
    if {[$inst getOrient] ne "R0"} {
        miss "[$inst getName] is [$inst getOrient], not R0"
    }
    if {![$inst isFixed]} {
        miss "[$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$master getName] eq [expr {[info exists sram_master] ? $sram_master : ""}]} {
        set dx [expr {round($sram_halo * $dbu)}]
        set dy [expr {round($sram_halo_south * $dbu)}]
        if {[$box yMax] != [[$block getCoreArea] yMax]} {
            miss "[$inst getName] is not against the north edge of the core"
        }
    } else {
        set dx [expr {round($partition_halo * $dbu)}]
        set dy 0
    }
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}
note "$macros macros, all checked for R0 and their keep-outs"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 5} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    miss "$intruders cells in keep-outs"
}

# CAPTURE FLOPS
# Each B_DOUT flop lies in the pin band, within a flop's width of its pin.
if {[info exists sram_master]} {
    set scan_masters [dict values $scan_twin]
    set captured 0
    set far 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set band_top [expr {[[$inst getBBox] yMin] - round($sram_halo_south * $dbu)}]
        foreach iterm [$inst getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
            foreach sink [[$iterm getNet] getITerms] {
                set flop [$sink getInst]
                if {[[$flop getMaster] getName] ni $scan_masters || [[$sink getMTerm] getName] ne "D"} {
                    continue
                }
                incr captured
                set box [$flop getBBox]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[$box yMax] > $band_top || abs($centre - $pin_x) > [width $box]} {
                    incr far
                    miss "capture flop [$flop getName] is not under its pin"
                }
            }
        }
    }
    note "$captured capture flops, $far away from their pins"
    if {$captured == 0} {
        miss "no capture flops found"
    }
}

# PINS
# Every port lies on its edge, on its layer and in the order of the
# settings, bits of a bus in rising index.
set edge_layers [dict create west $pin_layer_west_east east $pin_layer_west_east]
set edge_groups [dict create west $west_pins east $east_pins]
if {[info exists south_pins]} {
    dict set edge_layers south $pin_layer_south
    dict set edge_groups south $south_pins
}
# A bus given as {name width} is placed slice by slice: bit b of every
# slice of that width together.
set slices {}
dict for {edge entries} $edge_groups {
    set names {}
    foreach entry $entries {
        lassign $entry name slice
        lappend names $name
        if {$slice ne ""} {
            dict set slices $name $slice
        }
    }
    dict set edge_groups $edge $names
}
set placed_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    if {$index eq ""} {
        set index -1
    } elseif {[dict exists $slices $base]} {
        set slice [dict get $slices $base]
        set index [expr {($index % $slice) * 100000 + $index / $slice}]
    }
    set box [$bterm getBBox]
    set pins [$bterm getBPins]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {-[$box yMin]}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [expr {-[$box yMin]}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMin]
    } else {
        set edge north
        set along [$box xMin]
    }
    if {![dict exists $edge_groups $edge] || [lsearch -exact [dict get $edge_groups $edge] $base] < 0} {
        miss "$name is on the $edge edge"
        continue
    }
    if {$layer ne [dict get $edge_layers $edge]} {
        miss "$name is on $layer, not [dict get $edge_layers $edge]"
    }
    dict lappend placed_pins $edge [list $along [lsearch -exact [dict get $edge_groups $edge] $base] $index $name]
}
dict for {edge pins} $placed_pins {
    set previous {-1 -1}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin along group index name
        if {$group < [lindex $previous 0] || ($group == [lindex $previous 0] && $index < [lindex $previous 1])} {
            miss "$name is out of order on the $edge edge"
        }
        set previous [list $group $index]
    }
    note "[llength $pins] pins on the $edge edge"
}

# ROUTING LAYERS
# The level's routing settings stop at its top layer, and nothing lies on
# TopMetal2.
set channel [open $::env(KIT_DIR)/$kit_routing]
set routing [read $channel]
close $channel
if {![regexp -- {-signal\s+\S+-(\S+)} $routing -> highest] || $highest ne $top_routing_layer} {
    miss "signal routing in $kit_routing does not stop at $top_routing_layer"
}
set level_layers {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend level_layers [$layer getName]
    }
}
set allowed [lrange $level_layers 0 [lsearch -exact $level_layers $top_routing_layer]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $allowed} {
                miss "pin [$bterm getName] is on $layer"
            }
            if {$layer eq "TopMetal2"} {
                miss "pin [$bterm getName] is on TopMetal2"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layers [list [[[$box getBlockVia] getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"TopMetal2" in $layers} {
                miss "[$net getName] has a wire on TopMetal2"
            }
        }
    }
}
note "signals up to $top_routing_layer, nothing on TopMetal2"

# SCAN CHAINS
# Each chain is traced from its input port through buffers to its output
# port. All its flops share the clock of the plan, and the last one is no
# synchronizer's first stage. Every scan enable comes from the enable port.
proc source_port {iterm} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                foreach input [[$candidate getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                        set next $input
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [string match *buf* [[$inst getMaster] getName]]}]
}
# The scan successors of a net: scan data pins, lockup latches, partition
# scan inputs and scan output ports, behind any buffers.
proc successors {net} {
    global scan_data_pin lockup_cell scan_chain_plan
    set outputs [lmap plan $scan_chain_plan {lindex $plan 2}]
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $outputs} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq $scan_data_pin} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] getName] eq $lockup_cell && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list partition $iterm]
            } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set scan_masters [dict values $scan_twin]
set all_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr all_flops
    }
}
set unenabled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [source_port [$inst findITerm $scan_enable_pin]] ne $scan_enable_port} {
        incr unenabled
    }
}
if {$unenabled} {
    miss "$unenabled scan flops take their enable from elsewhere than $scan_enable_port"
}
note "every scan enable is driven from $scan_enable_port"
set chained 0
set chain_count 0
foreach plan $scan_chain_plan {
    lassign $plan clock scan_in scan_out partition
    set net [[$block findBTerm $scan_in] getNet]
    set flops 0
    set last ""
    set clocks {}
    set through ""
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
        set next [successors $net]
        if {[llength $next] != 1} {
            miss "$scan_in: [llength $next] scan successors after $flops flops ([lmap item $next {[lindex $item 1] getName}])"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ended [$object getName]
            break
        } elseif {$kind eq "flop"} {
            incr flops
            set last $object
            dict incr clocks [source_port [$object findITerm CLK]]
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$object findITerm Q] getNet]
        } else {
            set through [[$object getInst] getName]
            set out [string map {scan_in scan_out} [[$object getMTerm] getName]]
            set net [[[$object getInst] findITerm $out] getNet]
        }
    }
    incr chained $flops
    if {$ended ne $scan_out} {
        miss "$scan_in does not end at $scan_out"
        continue
    }
    incr chain_count
    if {[dict keys $clocks] ne [list $clock]} {
        miss "$scan_in runs on [dict keys $clocks], not on $clock alone"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]] && $through eq ""} {
        miss "$scan_in ends on the synchronizer stage [$last getName]"
    }
    if {$through ne [lindex $partition 0]} {
        miss "$scan_in passes through {$through}, not {[lindex $partition 0]}"
    }
    note "$scan_in to $scan_out: $flops flops on $clock[expr {$through eq "" ? "" : ", then $through"}]"
}
if {$chain_count != [llength $scan_chain_plan]} {
    miss "$chain_count of [llength $scan_chain_plan] chains traced"
}
if {$chained != $all_flops} {
    miss "$chained of $all_flops flops are on a chain"
}

# VERDICT
if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
