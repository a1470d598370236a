# PORT NETS
keep_port_nets

# CLOCK TREE
# The libraries' fanout limit of 8 binds the clock nets too. The stations'
# timing views give the insertion delay behind their clock pins, and the tree
# is balanced against it.
set cts_cluster_size 8
set cts_max_skew     0.15                   ;# 1.5% of the clk_core period

# TREE CELLS
# The tree is built of buffers of drive 4, 8 and 16 alone, and its leaves aim
# at 60 ps of slew at the registers. Left to the builder's own choice, the
# top's latest registers at the fast corner in run 65 hung on the inverters
# of clock-gated branches (a sg13g2_inv_2 behind the gate, sg13g2_inv_2 and
# sg13g2_inv_4 leaves) and on sg13g2_buf_2 leaves of up to eight registers.
# Against the tree stage's estimate, the routed wires put the registers
# behind cells of drive 1 and 2 0.013 to 0.023 ns later than the average
# register at the fast corner and 0.025 to 0.056 ns later at the slow one,
# while those behind larger cells came earlier, and the top's own skew grew
# from 0.080 and 0.126 ns (fast, slow) at the tree stage to 0.141 and
# 0.282 ns routed. With these settings it is 0.112 and 0.150 ns behind the
# ECO stage (run 66, the flow's extraction), against 0.125 and 0.256 ns in
# run 65. Run 66 tried each alone: the cells without the slew aim left the
# gated branch of one router lane 0.1 ns after the top's mean at the fast
# corner, and the slew aim with the builder's inverters and small buffers
# took the detailed router nine minutes to converge, against one.
set cts_leaf_slew    0.06                   ;# ns, the builder's own aim was 0.104
set cts_cells        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# CLOCK ROOTS
# Left to itself the tree builder put the clk_core root in the middle
# channel, and the pin drove 1 mm of wire (0.20 pF, run 44). A root buffer
# beside each clock pin, kept by dont_touch, takes the pin's load, and the
# tree is built behind it.
set clock_root_cell  sg13g2_buf_16
set clock_root_ports {clk_core pclk}

# CLOCK GATES
set gate_span_max   400.0                 ;# um, the widest spread of a gate's registers that moves it

# REPAIR BEHIND THE TREE
set setup_margin     0.1
set hold_margin      0.05
set hold_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# TARGETS
# Registers' clock skew at each corner, in the top alone and flat with the
# stations, and the offset of the top's mean arrival from the stations'
# (design plan, Clock distribution).
set clock_skew_target_slow 0.30
set clock_skew_target_fast 0.15
set clock_skew_target_flat_slow 0.30
set clock_skew_target_flat_fast 0.15
set clock_offset_target_slow 0.30
set clock_offset_target_fast 0.15

# STATION TRUNK
# The tree builder had hung stations 2 and 3 on one sg13g2_buf_16 net of
# 1,516 um and stations 0 and 1 on a sg13g2_buf_1 with 57 um, so their clock
# pins traded places between the corners (16 ps apart at the fast corner and
# 20 ps the other way at the slow one, run 54). The tree is still built with
# the stations' clock pins on it, so that the top's own tree stays as it
# was. The stations' pins are then taken off the tree, with the tree cells
# that drove them alone, and joined to a trunk of their own from the
# clk_core root buffer. A driver midway between each pair of pins drives the
# pair, and a driver midway between those drives both, so that every pin
# sees the same cells and the same length of wire. The drivers are fixed
# where the wires need them.

# Equal stages then go ahead of the trunk, or ahead of the top's tree, one at
# a time. A stage is kept where it lowers the larger flat skew over its
# target, or leaves it and lowers the larger offset over its target. The
# figures come from the stations' timing views, so the balance follows the
# views when the stations' own tree changes.

# On the routed wires of two trial layouts the top's registers came 0.17 and
# 0.21 ns after the stations, alike at both corners, and a stage moves the
# stations 0.10 ns at the slow corner but 0.045 ns at the fast one. The
# stages that close the slow corner thus leave the top late at the fast
# one, and on one trial layout neither three nor four stages met both flat
# targets. A step may therefore also make every driver of one level of the
# trunk a size smaller. The head as a sg13g2_buf_8 moved the stations 0.08
# and 0.02 ns. The drivers of the station pins stay large enough for the
# slew at the pins.
set trunk_cell       sg13g2_buf_16
set trunk_stage_cell sg13g2_buf_8
set trunk_sizes      {sg13g2_buf_16 sg13g2_buf_8}   ;# a level of the trunk may step down these
set trunk_slew_max   0.12                   ;# ns at typical at the station pins, against sign-off's 0.150
set trunk_stages_max 24
set trunk_gap        2.0                    ;# um between the drivers and the partition halo
set trunk_leg_tolerance 3.78                ;# um, one row, between the legs of one trunk net

# TRUNK WIRES
# In run 57 the router took the two halves of the trunk different ways
# through the west strip, where the input bus fills Metal2 and Metal4, and
# the pins arrived 10 to 33 ps apart. The trunk's nets get a rule of their
# own at double width and spacing, so that both halves see less resistance
# and no close neighbours, and the layers that the route settings give them
# (flow/mcf_top/route.tcl). TopMetal1 keeps its own width, whose resistance
# is already small: at double width there, the northern pair's net took
# 112 um more wire than the southern pair's, against 58 um at its own width.
set trunk_rule       station_trunk
set trunk_rule_width   {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_rule_spacing {Metal1 *1 Metal2:TopMetal1 *2 TopMetal2 *1}
set balance_target(slow) $clock_offset_target_slow
set balance_target(fast) $clock_offset_target_fast

# A station's clock tree path from its timing view, at the slew that its
# clock pin sees. Behind the trunk the pins see 0.13 ns of slew at the slow
# corner, and the table's first value, at no slew, read the stations'
# registers 0.10 ns earlier than flat timing did.
proc clock_tree_path {lib kind {slew 0.0}} {
    if {![info exists ::clock_tree_tables($lib,$kind)]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([0-9.,]+)"}]
        if {![regexp $pattern $text -> template values]} {
            error "no $kind clock tree path in $lib"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([0-9.,]+)"}]
        if {![regexp $pattern $text -> index]} {
            error "no slews for the $kind clock tree path in $lib"
        }
        set ::clock_tree_tables($lib,$kind) [list [split $index ,] [split $values ,]]
    }
    lassign $::clock_tree_tables($lib,$kind) slews values
    set last [expr {[llength $slews] - 1}]
    if {$slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set point 1} {$point < $last && $slew > [lindex $slews $point]} {incr point} {}
    set low [lindex $slews [expr {$point - 1}]]
    set high [lindex $slews $point]
    set from [lindex $values [expr {$point - 1}]]
    set to [lindex $values $point]
    return [expr {$from + ($to - $from) * ($slew - $low) / ($high - $low)}]
}

# Greatest rising slew at a pin in one corner
proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        error "no rising slew at [get_full_name $pin] in $corner"
    }
    return $high
}

# Clock arrival of each pin at the slow and fast corners, in ns, midway
# between early and late, and the mean of a set of pins
proc corner_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising clk_core arrival at [get_full_name $pin] in $corner"
            }
            dict set arrivals [get_full_name $pin] $corner [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

proc corner_means {pins} {
    set arrivals [corner_arrivals $pins]
    foreach corner {slow fast} {
        set total 0.0
        dict for {pin times} $arrivals {
            set total [expr {$total + [dict get $times $corner]}]
        }
        dict set means $corner [expr {$total / [dict size $arrivals]}]
    }
    return $means
}

# Late clock arrival of each pin at the slow and fast corners, in ns, as the
# project's clock report reads it: the caller has taken the derates off.
proc late_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising clk_core arrival at [get_full_name $pin] in $corner"
            }
            dict set arrivals [get_full_name $pin] $corner $late
        }
    }
    return $arrivals
}

# Earliest and latest register of a partition behind a clock pin that the
# clock reaches at the given time. The views' clock tree paths came within
# 0.022 ns of the stations' registers on their own extraction at both
# corners (run 66).
proc partition_span {pin arrival corner} {
    set lib $::env(PARTITION_DIR)/${::partition_master}_$corner.lib
    set slew [pin_slew $pin $corner]
    return [list [expr {$arrival + [clock_tree_path $lib min $slew]}] [expr {$arrival + [clock_tree_path $lib max $slew]}]]
}

# Balance figures at the slow and fast corners, on the clock report's
# measure: late arrivals without derates. The offset is that of the top's
# mean arrival from the stations' mean, where a station's registers arrive
# at its clock pin's arrival and the middle of its view's clock tree paths,
# and the flat skew runs from the earliest to the latest register of the top
# or of a station, where a station's registers span its pin's arrival plus
# its view's smallest and largest clock tree paths. A balance is better than
# another where the larger flat skew over its target is lower by more than a
# picosecond's worth, or stays within that and the larger offset over its
# target is lower. The derates stay off; the caller reads the constraints
# again behind the balance.
proc balance_figures {top_pins partition_pins} {
    unset_timing_derate
    set top [late_arrivals $top_pins]
    set partitions [late_arrivals $partition_pins]
    set flat_cost 0.0
    set offset_cost 0.0
    foreach corner {slow fast} {
        set times [lmap {pin corners} $top {dict get $corners $corner}]
        set pins [lmap {pin corners} $partitions {dict get $corners $corner}]
        set firsts {}
        set lasts {}
        foreach {pin corners} $partitions {
            lassign [partition_span [get_pins $pin] [dict get $corners $corner] $corner] first last
            lappend firsts $first
            lappend lasts $last
        }
        set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set partition_mean [expr {([tcl::mathop::+ {*}$firsts] + [tcl::mathop::+ {*}$lasts]) / (2.0 * [llength $pins])}]
        set offset [expr {$top_mean - $partition_mean}]
        set latest [expr {max([tcl::mathfunc::max {*}$times], [tcl::mathfunc::max {*}$lasts])}]
        set earliest [expr {min([tcl::mathfunc::min {*}$times], [tcl::mathfunc::min {*}$firsts])}]
        set flat [expr {$latest - $earliest}]
        dict set figures $corner offset $offset
        dict set figures $corner flat $flat
        dict set figures $corner pins [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        set flat_cost [expr {max($flat_cost, $flat / [set ::clock_skew_target_flat_$corner])}]
        set offset_cost [expr {max($offset_cost, abs($offset) / $::balance_target($corner))}]
    }
    dict set figures flat_cost $flat_cost
    dict set figures offset_cost $offset_cost
    return $figures
}

proc balance_better {next last} {
    set step [expr {0.001 / $::clock_skew_target_flat_fast}]
    if {[dict get $next flat_cost] < [dict get $last flat_cost] - $step} {
        return 1
    }
    return [expr {[dict get $next flat_cost] <= [dict get $last flat_cost] + $step
        && [dict get $next offset_cost] < [dict get $last offset_cost]}]
}

proc balance_report {figures stages} {
    puts [format "balance: top registers %+.3f ns (slow) and %+.3f ns (fast) from the stations' mean arrival, flat skew %.3f and %.3f ns, station pins within %.3f and %.3f ns, %s" \
        [dict get $figures slow offset] [dict get $figures fast offset] [dict get $figures slow flat] [dict get $figures fast flat] \
        [dict get $figures slow pins] [dict get $figures fast pins] $stages]
}

# Clock pins of the stations, north to south
proc station_clock_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} {
            set iterm [$inst findITerm clk_core]
            lappend iterms [list [[$iterm getBBox] yMin] $iterm]
        }
    }
    return [lmap item [lsort -integer -decreasing -index 0 $iterms] {lindex $item 1}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc iterm_name {iterm} {
    return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

# Output net of the clk_core root buffer
proc clock_root_net {} {
    set root [[lindex [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] 0] getInst]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clk_core root buffer [$root getName] drives no net"
}

# Puts a trunk driver in the row whose middle is nearest y (um) and fixes it
# there, at x or the nearest place west of it that no fixed cell takes.
# Legalization then moves the other cells out of its way, so the driver
# keeps the place that matches the wires.
proc pin_down {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($::site_width * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $row]
        }
    }
    if {$best eq ""} {
        error "trunk: no row under [$inst getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set fixed {}
    foreach other [$block getInsts] {
        if {$other ne $inst && ([$other isFixed] || [$other getPlacementStatus] eq "FIRM")} {
            set other_box [$other getBBox]
            if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMin] + $height} {
                lappend fixed [list [$other_box xMin] [$other_box xMax]]
            }
        }
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $fixed {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {[$box xMin] + (($low - $width - [$box xMin]) / $site) * $site}]
                set moved 1
            }
        }
    }
    if {$x < [$box xMin]} {
        error "trunk: no free place for [$inst getName] in row [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
}

# A driver midway between the given pins, in the column x (um), that takes
# them over from their net
proc trunk_driver {cell pins x name} {
    set ys [lmap pin $pins {lindex [iterm_centre $pin] 1}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap pin $pins {iterm_name $pin}]] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    pin_down $inst $x $y
    return $inst
}

# Nets that the trunk's drivers drive, from the head down
proc trunk_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match balance_trunk_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

proc assign_trunk_rule {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::trunk_rule] eq "NULL"} {
        create_ndr -name $::trunk_rule -width $::trunk_rule_width -spacing $::trunk_rule_spacing
    }
    foreach net [trunk_nets] {
        assign_ndr -ndr $::trunk_rule -net [$net getName]
    }
}

# Every leg of a trunk net, from its driver's output to each cell that it
# drives, must be as long as the others within the tolerance, or the halves
# of the trunk are not alike.
proc check_trunk_legs {} {
    foreach net [trunk_nets] {
        lassign [iterm_centre [$net getFirstOutput]] x y
        set legs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [iterm_centre $iterm] load_x load_y
                lappend legs [format "%s %.2f" [iterm_name $iterm] [expr {abs($load_x - $x) + abs($load_y - $y)}]]
            }
        }
        set lengths [lmap leg $legs {lindex $leg 1}]
        puts "trunk: [$net getName] legs [join $legs {, }] um"
        if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $::trunk_leg_tolerance} {
            error "trunk: the legs of [$net getName] differ by more than $::trunk_leg_tolerance um"
        }
    }
}

# The station pins leave the tree, and a tree cell left driving nothing goes
# with its net. Pairs of pins, north to south, then get a driver each, and
# pairs of those drivers the same, up to one driver for all of them. The drivers stand in
# one column in the west strip, just clear of the partitions' halo.
proc build_station_trunk {} {
    set pins [station_clock_iterms]
    set root_net [clock_root_net]
    set removed 0
    foreach iterm $pins {
        set net [$iterm getNet]
        $iterm disconnect
        while {$net ne "NULL" && $net ne $root_net && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [[lindex [$net getITerms] 0] getInst]
            set input [[input_iterm $driver] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    puts "trunk: $removed tree cells that drove only station pins removed"
    foreach iterm $pins {
        $iterm connect $root_net
    }
    set width [expr {[[[ord::get_db] findMaster $::trunk_cell] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex [iterm_centre $pin] 0}]] - $::partition_halo - $::trunk_gap - $width}]
    set level 0
    while {[llength $pins] > 1} {
        if {[llength $pins] % 2} {
            error "trunk: [llength $pins] pins at level $level cannot be paired"
        }
        set drivers {}
        foreach {north south} $pins {
            lappend drivers [trunk_driver $::trunk_cell [list $north $south] $x balance_trunk_$level]
        }
        set pins [lmap driver $drivers {input_iterm $driver}]
        incr level
    }
    detailed_placement
    assign_trunk_rule
    check_trunk_legs
    puts "trunk: [llength [station_clock_iterms]] station clock pins behind $level levels of $::trunk_cell from [[[$root_net getFirstOutput] getInst] getName]"
}

# Cells on the root buffer's net: the head of the stations' trunk, and the
# first cells of the top's own tree
proc root_loads {} {
    set trunk {}
    set tree {}
    foreach iterm [[clock_root_net] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match balance_* [[$iterm getInst] getName]] && ![string match balance_top_* [[$iterm getInst] getName]]} {
            lappend trunk $iterm
        } else {
            lappend tree $iterm
        }
    }
    if {[llength $trunk] != 1} {
        error "trunk: [llength $trunk] trunk heads on the clk_core root net"
    }
    return [list $trunk $tree]
}

# Drivers of the trunk by level, from the drivers of the station pins up
proc trunk_levels {} {
    set levels {}
    set loads [station_clock_iterms]
    while {1} {
        set level {}
        foreach iterm $loads {
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            if {[string match balance_trunk_* [$driver getName]] && [lsearch -exact $level $driver] < 0} {
                lappend level $driver
            }
        }
        if {![llength $level]} {
            return $levels
        }
        lappend levels $level
        set loads [lmap driver $level {input_iterm $driver}]
    }
}

# Makes every driver of a level one size smaller and returns what to undo,
# or nothing where a driver has no smaller size
proc shrink_level {level} {
    set changes {}
    foreach inst $level {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $::trunk_sizes $master]
        if {$index < 0 || $index == [llength $::trunk_sizes] - 1} {
            return {}
        }
    }
    foreach inst $level {
        set master [[$inst getMaster] getName]
        set cell [get_cells [$inst getName]]
        replace_cell $cell [lindex $::trunk_sizes [expr {[lsearch -exact $::trunk_sizes $master] + 1}]]
        lappend changes [list $cell $master]
    }
    return $changes
}

proc station_slews_met {} {
    foreach iterm [station_clock_iterms] {
        if {[pin_slew [get_pins [iterm_name $iterm]] typ] > $::trunk_slew_max} {
            return 0
        }
    }
    return 1
}

proc trunk_sizes_text {} {
    return [join [lmap level [trunk_levels] {[[lindex $level 0] getMaster] getName}] /]
}

# One more equal stage on the stations' side, ahead of the trunk's head, or
# on the top's side, ahead of the top's tree. A stage stands beside the cells
# that it drives.
proc add_stage {side step} {
    lassign [root_loads] trunk tree
    set loads [expr {$side eq "stations" ? $trunk : $tree}]
    set xs [lmap iterm $loads {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $loads {lindex [iterm_centre $iterm] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name [expr {$side eq "stations" ? "balance_stage_$step" : "balance_top_$step"}]
    set stage [insert_buffer -buffer_cell $::trunk_stage_cell -load_pins [get_pins [lmap iterm $loads {iterm_name $iterm}]] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    return [get_full_name $stage]
}

# remove_buffers with no cell strips every buffer, so the stage is found first
proc remove_stage {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        error "balance: no stage $name to take out"
    }
    remove_buffers $cell
}

# Cells of the balance, from the root buffer's net down to the drivers of
# the station pins. Repair and the ECO's trim leave them alone.
proc balance_cells {} {
    set cells {}
    set next [lmap iterm [concat {*}[root_loads]] {$iterm getInst}]
    while {[llength $next]} {
        set inst [lindex $next 0]
        set next [lrange $next 1 end]
        if {![string match balance_* [$inst getName]]} {
            continue
        }
        lappend cells [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
    }
    return [get_cells $cells]
}

# Registers of clk_core in the top and the stations' clock pins
proc clock_sink_pins {} {
    set top_pins {}
    set partition_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks clk_core]] \
            -filter "direction == input && is_clock == 1"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $::partition_master} {
            lappend partition_pins $pin
        } elseif {![string match RM_* $master]} {
            lappend top_pins $pin
        }
    }
    return [list $top_pins $partition_pins]
}

# The trunk is built behind the tree. Each step then tries one more stage on
# either side of the root and keeps the better one, until neither is better
# than none. On routed wires (checked) the same steps are timed on the
# extracted wires around them.
proc balance_partitions {{checked 0}} {
    if {$checked} {
        unset_dont_touch [balance_cells]
    } else {
        build_station_trunk
        estimate_parasitics -placement
    }
    lassign [clock_sink_pins] top_pins partition_pins
    set figures [balance_figures $top_pins $partition_pins]
    set added {stations 0 top 0}
    balance_report $figures "no stages"
    for {set step 0} {$step < $::trunk_stages_max} {incr step} {
        set best ""
        foreach side {stations top} {
            set stage [add_stage $side $step]
            detailed_placement
            if {!$checked} {
                estimate_parasitics -placement
            }
            set next [balance_figures $top_pins $partition_pins]
            if {[balance_better $next $figures] && ($best eq "" || [balance_better $next [lindex $best 1]])} {
                set best [list $side $next]
            }
            remove_stage $stage
        }
        foreach level [trunk_levels] {
            set changes [shrink_level $level]
            if {![llength $changes]} {
                continue
            }
            if {!$checked} {
                estimate_parasitics -placement
            }
            set next [balance_figures $top_pins $partition_pins]
            if {[station_slews_met] && [balance_better $next $figures] && ($best eq "" || [balance_better $next [lindex $best 1]])} {
                set best [list $level $next]
            }
            foreach change $changes {
                replace_cell {*}$change
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best side figures
        if {$side in {stations top}} {
            add_stage $side $step
            detailed_placement
            dict incr added $side
        } else {
            shrink_level $side
        }
        balance_report $figures "[dict get $added stations] stages ahead of the stations and [dict get $added top] ahead of the top's tree, trunk [trunk_sizes_text]"
    }
    if {!$checked} {
        estimate_parasitics -placement
    }
    set_dont_touch [balance_cells]
    balance_report [balance_figures $top_pins $partition_pins] \
        "[dict get $added stations] stages ahead of the stations and [dict get $added top] ahead of the top's tree, trunk [trunk_sizes_text]"
}

proc place_clock_roots {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [[[ord::get_db] findMaster $::clock_root_cell] getWidth]
    set height [[[ord::get_db] findMaster $::clock_root_cell] getHeight]
    foreach port $::clock_root_ports {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        set root [insert_buffer -buffer_cell $::clock_root_cell -net [get_nets $port] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_root_$port -net_name clock_root_$port]
        set_dont_touch $root
    }
    detailed_placement
    foreach port $::clock_root_ports {
        set box [[$block findBTerm $port] getBBox]
        set inst [[[$block findBTerm $port] getNet] getITerms]
        if {[llength $inst] != 1} {
            error "clock root: $port drives [llength $inst] pins, not its root buffer alone"
        }
        set inst [[lindex $inst 0] getInst]
        set cell [$inst getBBox]
        set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) \
            + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
        puts [format "cts: %s drives %s (%s) alone, %.1f um from the pin" $port [$inst getName] $::clock_root_cell $distance]
    }
}
