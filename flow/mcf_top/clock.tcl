# PORT NETS
keep_port_nets

# CLOCK TREE
# The libraries' fanout limit of 8 binds the clock nets too. The stations'
# timing views give the insertion delay behind their clock pins, and the tree
# is balanced against it.
set cts_cluster_size 8
set cts_max_skew     0.15                   ;# 1.5% of the clk_core period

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

# PARTITION BALANCE
# The tree builder balances the top's registers against the latest register
# of each station, which the station's timing view gives as its largest clock
# tree path, so the top's registers arrive later than the stations' mean
# (0.26 ns at the slow corner in the first routed closure layout). Buffers
# ahead of each station's clock pin close that offset. On the 0.1.4 cell
# views the stations' tree is slower at the fast corner against the top's
# (0.465 of its slow delay, against 0.424), so two steps chosen at the slow
# corner left the top 0.124 ns early at the fast corner and the flat skew
# there at 0.229 ns (run 51). The steps are chosen against both corners'
# offsets, each over its target, and stop where the next step would not
# lower the larger of the two. A sg13g2_buf_2 on the station's 73 fF
# clock pin moved the offset 0.23 ns a step, as much as the offset itself,
# and left the flat skew at 0.301 ns (run 42). A sg13g2_buf_8 moves it about
# 0.10 ns a step.
set balance_cell  sg13g2_buf_8
set balance_steps 8                         ;# most buffers ahead of a pin
set balance_target(slow) $clock_offset_target_slow
set balance_target(fast) $clock_offset_target_fast

proc clock_tree_path {lib kind} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
        error "no $kind clock tree path in $lib"
    }
    return $value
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

# Offsets of the top's registers from the stations' registers at the slow
# and fast corners, and the larger of the two over its target
proc partition_offsets {top_pins partition_pins} {
    set top [corner_means $top_pins]
    set partitions [corner_means $partition_pins]
    set cost 0.0
    foreach corner {slow fast} {
        set lib $::env(PARTITION_DIR)/${::partition_master}_$corner.lib
        set inside [expr {([clock_tree_path $lib min] + [clock_tree_path $lib max]) / 2.0}]
        dict set offsets $corner [expr {[dict get $top $corner] - [dict get $partitions $corner] - $inside}]
        set cost [expr {max($cost, abs([dict get $offsets $corner]) / $::balance_target($corner))}]
    }
    return [list $offsets $cost]
}

# Steps of buffers ahead of the stations' clock pins. Behind the tree the
# next step is foretold from the last one, and a step goes in only if it
# would lower the cost. On routed wires (checked) each step is measured, and
# one that raises the cost is taken out again.
proc balance_partitions {{checked 0}} {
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
    lassign [partition_offsets $top_pins $partition_pins] offsets cost
    for {set step 0} {$step < $::balance_steps} {incr step} {
        puts [format "balance: top registers %+.3f ns (slow) and %+.3f ns (fast) from the stations' mean arrival, step %d" \
            [dict get $offsets slow] [dict get $offsets fast] $step]
        if {[dict get $offsets slow] <= 0.0 && [dict get $offsets fast] <= 0.0} {
            break
        }
        if {!$checked && $step > 0} {
            set next 0.0
            foreach corner {slow fast} {
                set gain [expr {[dict get $last $corner] - [dict get $offsets $corner]}]
                set next [expr {max($next, abs([dict get $offsets $corner] - $gain) / $::balance_target($corner))}]
            }
            if {$next >= $cost} {
                break
            }
        }
        set names {}
        foreach pin $partition_pins {
            set name [string map {/ _} [get_full_name $pin]]
            lappend names [get_full_name [insert_buffer -buffer_cell $::balance_cell -load_pins $pin \
                -buffer_name balance_$name -net_name balance_$name]]
        }
        detailed_placement
        if {!$checked} {
            estimate_parasitics -placement
        }
        set last $offsets
        set last_cost $cost
        lassign [partition_offsets $top_pins $partition_pins] offsets cost
        if {$checked && $cost >= $last_cost} {
            remove_buffers {*}$names
            detailed_placement
            set offsets $last
            puts "balance: step [expr {$step + 1}] would raise the larger offset over its target, and is taken out"
            break
        }
    }
    puts [format "balance: top registers %+.3f ns (slow) and %+.3f ns (fast) from the stations' mean arrival" \
        [dict get $offsets slow] [dict get $offsets fast]]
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
