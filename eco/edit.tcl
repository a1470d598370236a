
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(ECO_PATCH)

# START CELLS
# Every cell of the routed start is written down, so that the later stages
# tell new cells from start cells and hold the start cells in place.
set start_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        lappend start_insts [$inst getName]
    }
}
set start_sorted [lsort $start_insts]
set channel [open $::env(RESULTS_DIR)/start_cells.txt w]
puts $channel [join $start_sorted \n]
close $channel

# Only the cells named in moving are legalized; every other cell is held
# where it is and keeps its own placement status.
proc legalize {moving} {
    set status {}
    foreach inst [$::block getInsts] {
        if {![dict exists $moving [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    dict for {name value} $status {
        [$::block findInst $name] setPlacementStatus $value
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no instance $name in the start"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "edit: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Nets whose pins change, for the route stage
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc touch_all {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}

# NEW REGISTERS
# Each takes the scan twin of its synthesized master, under its synthesized
# name, with its output on a net of the register's own name.
set net_of {}
set new_insts {}
set register_inst {}
foreach register [dict get $patch registers] {
    set master [dict get $register master]
    if {![dict exists $scan_twin $master]} {
        error "edit: no scan twin for $master"
    }
    # Brackets in a name are escaped, as in the names that the start read
    set escaped [string map {"\[" "\\\[" "\]" "\\\]"} [dict get $register name]]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $escaped]
    set q_net [odb::dbNet_create $block [string map {"\[" "\\\[" "\]" "\\\]"} [dict get $register source]]]
    [$inst findITerm [dict get $register q_pin]] connect $q_net
    dict set net_of [dict get $register q_net] $q_net
    dict set new_insts [$inst getName] $inst
    dict set register_inst [dict get $register name] $inst
}

# CUT POINTS
foreach cut [dict get $patch cuts] {
    switch [dict get $cut kind] {
        register - macro {
            set net [pin_net [find_inst [dict get $cut instance]] [dict get $cut pin]]
        }
        new_register {
            set net [dict get $net_of [dict get $cut net]]
        }
        port {
            set bterm [$block findBTerm [dict get $cut port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "edit: port [dict get $cut port] has no net"
            }
            set net [$bterm getNet]
        }
        default {
            error "edit: cut point of kind [dict get $cut kind]"
        }
    }
    dict set net_of [dict get $cut net] $net
    touch $net
}

proc patch_net {name} {
    if {![dict exists $::net_of $name]} {
        set net [odb::dbNet_create $::block eco_net_[string map {"\\" "" " " "" "\[" "_" "\]" "_" "." "_" "$" "_"} $name]]
        if {$net eq "NULL"} {
            error "edit: cannot create a net for $name"
        }
        dict set ::net_of $name $net
    }
    return [dict get $::net_of $name]
}

# GATES
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "edit: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin name} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $name]
    }
    dict set new_insts [$inst getName] $inst
}

# INPUTS OF THE NEW REGISTERS
foreach register [dict get $patch registers] {
    set inst [dict get $register_inst [dict get $register name]]
    [$inst findITerm D] connect [patch_net [dict get $register d_net]]
}

# CHANGED REGISTERS
# The old input net keeps its other loads, and a gate that drove only this
# pin is left in place without a load, since no start cell is removed.
set unloaded {}
foreach item [dict get $patch rewire] {
    set inst [find_inst [dict get $item instance]]
    set iterm [$inst findITerm [dict get $item pin]]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    $iterm connect [patch_net [dict get $item net]]
    set loads 0
    foreach other [$old getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach other [$old getITerms] {
            lappend unloaded [[$other getInst] getName]
        }
    }
}
puts "edit: [dict size $new_insts] cells added, [llength [dict get $patch rewire]] register inputs connected again"
puts "edit: cells left without a load: [llength $unloaded] ([join $unloaded {, }])"

# PLACEMENT
# A new bit of a register of the start stands beside that register's bits.
# Any other new register stands beside the start registers that its output
# reaches through new gates, since its clock comes from their leaves. Each new gate
# then takes the mean place of the cells that it connects to, and one that
# falls on a partition moves out to the partition's nearer edge. The
# legalizer takes the nearest free sites, and every start cell stays where it
# is.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc loads_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_twin]}]
}

proc mean_place {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set position {}
foreach register [dict get $patch registers] {
    set inst [dict get $register_inst [dict get $register name]]
    set name [$inst getName]

    # A new bit of a register that the start has stands beside its bits
    set bus [regsub {\[[0-9]+\]$} [dict get $register source] ""]
    set bits {}
    foreach other [$block getInsts] {
        if {[string first "$bus\[" [string map {"\\" ""} [$other getName]]] == 0 && ![dict exists $new_insts [$other getName]]} {
            lappend bits $other
        }
    }
    if {[llength $bits]} {
        dict set position $name [mean_place $bits]
        continue
    }
    set endpoints {}
    set visited [dict create $name 1]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            foreach load [loads_of $item] {
                if {[dict exists $visited [$load getName]]} {
                    continue
                }
                dict set visited [$load getName] 1
                if {[dict exists $new_insts [$load getName]]} {
                    if {![is_register $load]} {
                        lappend next $load
                    }
                } elseif {[is_register $load]} {
                    lappend endpoints $load
                }
            }
        }
        set front $next
    }
    if {![llength $endpoints]} {
        error "edit: the new register $name reaches no start register"
    }
    dict set position $name [mean_place $endpoints]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
proc outside_macros {x y} {
    set margin [expr {20 * $::dbu}]
    foreach box $::macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set west [expr {$x - [$box xMin]}]
            set east [expr {[$box xMax] - $x}]
            set x [expr {$west < $east ? [$box xMin] - $margin : [$box xMax] + $margin}]
        }
    }
    return [list $x $y]
}

dict for {name inst} $new_insts {
    if {![dict exists $position $name]} {
        set fixed {}
        foreach other [neighbours $inst] {
            if {![dict exists $new_insts [$other getName]]} {
                lappend fixed $other
            }
        }
        dict set position $name [expr {[llength $fixed] ? [mean_place $fixed] : [mean_place [dict values $new_insts]]}]
    }
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name inst} $new_insts {
        if {[is_register $inst]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $new_insts [$other getName]]} {
                lassign [dict get $position [$other getName]] x y
            } else {
                lassign [centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {name inst} $new_insts {
    lassign [outside_macros {*}[dict get $position $name]] x y
    dict set position $name [list $x $y]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}

# LEGALIZATION
legalize $new_insts
set largest 0
dict for {name inst} $new_insts {
    lassign [dict get $position $name] x y
    lassign [centre $inst] nx ny
    set largest [expr {max($largest, (abs($nx - $x) + abs($ny - $y)) / double($dbu))}]
}
puts [format "edit: largest legalization move %.1f um" $largest]

dict for {name inst} $new_insts {
    touch_all $inst
}
# CLOCK, RESET AND SCAN ENABLE
# A new register takes each of these from the nearest register of the start
# that shares the signal in the resynthesized netlist, on a net with room
# under the fanout limit, so that it hangs on an existing leaf of the tree.
# Most clock leaves already drive the limit of 8 sinks, so where the nearest
# leaf is full the new registers get a leaf buffer of their own on the same
# branch, beside that leaf's buffer.
set fanout_limit 8
set new_leaf_cell sg13g2_buf_4
set new_leaves {}
set leaf_count 0
proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc nearest_leaf {inst pin candidates} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e30
    foreach name $candidates {
        set other [find_inst $name]
        set net [pin_net $other $pin]
        if {[input_loads $net] >= $::fanout_limit} {
            continue
        }
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "edit: no leaf for [$inst getName]/$pin"
    }
    return [list $best [expr {$best_distance / double($::dbu)}]]
}


proc nearest_any {inst pin candidates} {
    # Nearest candidate, full or not
    lassign [centre $inst] x y
    set found {}
    foreach name $candidates {
        set other [find_inst $name]
        lassign [centre $other] ox oy
        lappend found [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    return [lsort -real -index 0 $found]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_leaf {inst like} {
    lassign [centre $inst] x y
    # A leaf buffer made here for an earlier register, if near and not full
    dict for {name item} $::new_leaves {
        lassign $item net lx ly
        if {[input_loads $net] < $::fanout_limit && abs($lx - $x) + abs($ly - $y) < 100 * $::dbu} {
            puts "edit: [$inst getName]/CLK from the new leaf [$net getName]"
            return $net
        }
    }
    # Leaves with room near the register, else branches with room above the
    # nearest full leaves. A branch that takes a new leaf grows by a pin and
    # its wire, which makes its other leaves later (about 30 ps at the fast
    # corner on the top's latest branch), so among the branches of full
    # leaves within twice the nearest one's distance the one whose leaves
    # arrive earliest is taken.
    set branches {}
    set nearest ""
    foreach item [lrange [nearest_any $inst CLK $like] 0 40] {
        lassign $item distance other
        set leaf [pin_net $other CLK]
        if {[input_loads $leaf] < $::fanout_limit} {
            puts [format "edit: %s/CLK from %s (%s), %.1f um" [$inst getName] [$leaf getName] [$other getName] [expr {$distance / double($::dbu)}]]
            return $leaf
        }
        if {$nearest eq ""} {
            set nearest $distance
        }
        if {$distance > 2 * $nearest} {
            break
        }
        set driver [driver_of $leaf]
        if {$driver eq ""} {
            continue
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set branch [$input getNet]
        if {[input_loads $branch] >= $::fanout_limit || [dict exists $branches [$branch getName]]} {
            continue
        }
        set latest 0.0
        foreach load [$branch getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set output [get_pins -quiet -of_objects [get_cells [[$load getInst] getName]] -filter "direction == output"]
            if {[llength $output]} {
                set arrival [get_property [lindex $output 0] arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    set latest [expr {max($latest, $arrival)}]
                }
            }
        }
        dict set branches [$branch getName] [list $latest $branch $buffer $driver $leaf]
    }
    if {[dict size $branches]} {
        set choice [lindex [lsort -real -index 0 [dict values $branches]] 0]
        lassign $choice latest branch buffer driver leaf
        incr ::leaf_count
        set name eco_clock_leaf_$::leaf_count
        # The new leaf buffer stands beside the full leaf's buffer, so that
        # the branch gains a pin and little wire, and it is a small cell, so
        # that the branch's slew stays near what it was.
        set new [odb::dbInst_create $::block [$::db findMaster $::new_leaf_cell] $name]
        $new setLocation {*}[$buffer getLocation]
        $new setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [$new findITerm A] connect $branch
        [$new findITerm [[$driver getMTerm] getName]] connect $net
        dict set ::new_insts $name $new
        dict set ::new_leaves $name [list $net $x $y]
        touch $branch
        puts [format "edit: %s/CLK from the new leaf %s on %s, beside %s (%s full), of %d branches the earliest (%.3f ns)" \
            [$inst getName] $name [$branch getName] [$buffer getName] [$leaf getName] [dict size $branches] $latest]
        return $net
    }
    error "edit: no clock leaf or branch with room for [$inst getName]"
}

set scan_masters [dict values $scan_twin]
set clock_like {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $new_insts [$inst getName]]} {
        lappend scan_flops [$inst getName]
    }
}

foreach register [dict get $patch registers] {
    set inst [dict get $register_inst [dict get $register name]]
    dict for {pin side} [dict get $register side] {
        if {[dict exists $side net]} {
            [$inst findITerm $pin] connect [patch_net [dict get $side net]]
            continue
        }
        if {$pin eq "CLK"} {
            set net [clock_leaf $inst [dict get $side like]]
            [$inst findITerm $pin] connect $net
            touch $net
            dict set clock_like [$inst getName] [dict get $side like]
            continue
        }
        lassign [nearest_leaf $inst $pin [dict get $side like]] other distance
        set net [pin_net $other $pin]
        [$inst findITerm $pin] connect $net
        touch $net
        puts [format "edit: %s/%s from %s (%s), %.1f um" [$inst getName] $pin [$net getName] [$other getName] $distance]
        if {$pin eq "CLK"} {
            dict set clock_like [$inst getName] [dict get $side like]
        }
    }
    lassign [nearest_leaf $inst $scan_enable_pin $scan_flops] other distance
    set net [pin_net $other $scan_enable_pin]
    [$inst findITerm $scan_enable_pin] connect $net
    touch $net
}

# The new leaf buffers take free sites beside their registers
if {$leaf_count} {
    legalize $new_leaves
}

# SCAN CHAINS
# A new register goes into the chain just ahead of the nearest start
# register on the same clock, so that every chain keeps one clock.
proc chain_input {inst} {
    # The scan input of a chain's flop, traced back through flops, lockup
    # latches and buffers to the scan_in port
    set steps 0
    while {[incr steps] < 4000} {
        set master [[$inst getMaster] getName]
        if {$master in $::scan_masters} {
            set net [pin_net $inst $::scan_data_pin]
        } else {
            set pin [expr {$master eq $::lockup_cell ? "D" : "A"}]
            set net [pin_net $inst $pin]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "edit: the chain through [$inst getName] has no driver"
        }
        if {[dict exists $::new_insts [$driver getName]]} {
            set inst $driver
            continue
        }
        set inst $driver
    }
    error "edit: no scan input found"
}

set chain_growth {}
foreach register [dict get $patch registers] {
    set inst [dict get $register_inst [dict get $register name]]
    set like [dict get $clock_like [$inst getName]]
    set candidates [lsearch -all -inline -exact -not $like ""]
    lassign [nearest_leaf $inst $scan_data_pin $candidates] next distance
    set previous [pin_net $next $scan_data_pin]
    [$next findITerm $scan_data_pin] disconnect
    [$inst findITerm $scan_data_pin] connect $previous
    [$next findITerm $scan_data_pin] connect [pin_net $inst Q]
    touch $previous
    touch [pin_net $inst Q]
    set port [chain_input $inst]
    dict incr chain_growth $port
    puts [format "edit: %s into the chain of %s ahead of %s, %.1f um" [$inst getName] $port [$next getName] $distance]
}

# The chain report of the start, with the new lengths
set channel [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $channel]] \n]
close $channel
set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set port [lindex $fields 0]
    if {[dict exists $chain_growth $port]} {
        set flops [expr {[lindex $fields 3] + [dict get $chain_growth $port]}]
        set line [format "%-12s %-12s %-11s %5d %s" $port [lindex $fields 1] [lindex $fields 2] $flops [lindex $fields 4]]
    }
    puts $channel $line
}
close $channel

global_connect
puts "edit: [dict size $touched] nets touched"
