# PORT BUFFERS
place_port_buffers
keep_port_nets

# RESET TREE
# The core reset leaves the synchronizer's test-mode bypass at the middle
# channel's west mouth and clears about 3,100 registers in both strips and
# the four partitions' reset pins. Setup repair alone buffers such a net as a
# chain that visits its loads one group after another (12.8 mm of wire to
# the farthest register in one placement). The tree is built here instead,
# before the electrical repair: the loads are grouped in square bins, each
# bin gets a buffer at the centre of its loads, and those buffers are grouped
# again in larger bins under a second level of buffers, which the bypass
# drives. The electrical repair then puts repeaters on the long wires of the
# second level; setup repair may still size or buffer the tree's nets.
proc reset_tree_level {net bin master prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set db    [ord::get_db]
    set buffer_master [$db findMaster $master]
    set size [expr {round($bin * $dbu)}]
    set bins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins [list [expr {$x / $size}] [expr {$y / $size}]] [list $iterm $x $y]
    }
    set buffers {}
    set count 0
    dict for {key loads} $bins {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set name ${prefix}_$count
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set out [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $out
        }
        $buffer setLocation [expr {$sum_x / [llength $loads] - [$buffer_master getWidth] / 2}] \
            [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        incr count
    }
    return $buffers
}

set block [ord::get_db_block]
set last_stage [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match $core_reset_last_stage [$inst getName]] ? [$inst getName] : [continue]}
}]] end]
if {$last_stage eq ""} {
    error "no flop matches $core_reset_last_stage"
}
# The bypass is the first cell behind the last stage that is no buffer.
set bypass ""
set front [list [[[$block findInst $last_stage] findITerm Q] getNet]]
while {$bypass eq "" && [llength $front]} {
    set next {}
    foreach net $front {
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isSequential]} {
                continue
            }
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend next [[$cell findITerm X] getNet]
            } else {
                set bypass $cell
            }
        }
    }
    set front $next
}
if {$bypass eq ""} {
    error "no test-mode bypass behind $last_stage"
}
set reset_net ""
foreach iterm [$bypass getITerms] {
    if {[$iterm isOutputSignal]} {
        set reset_net [$iterm getNet]
    }
}
# The buffers that synthesis and port buffering put on the net are taken
# out, so that every load hangs on the bypass's output.
set removed 0
while {1} {
    set buffer ""
    foreach iterm [$reset_net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
            break
        }
    }
    if {$buffer eq ""} {
        break
    }
    set out [[$buffer findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $reset_net
        }
    }
    if {[llength [$out getBTerms]]} {
        error "the core reset reaches a port behind [$buffer getName]"
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr removed
}
set reset_loads [expr {[llength [$reset_net getITerms]] - 1}]
puts "resize: $removed buffers taken off the core reset"
set leaves [reset_tree_level $reset_net $reset_leaf_bin $reset_leaf_buffer reset_leaf]
set trunks [reset_tree_level $reset_net $reset_trunk_bin $reset_trunk_buffer reset_trunk]
puts "resize: reset net [$reset_net getName] with $reset_loads loads gets [llength $trunks] trunk and [llength $leaves] leaf buffers"
