# CLOCK TREE
# The libraries' fanout limit of 8 binds the clock nets too. The stations'
# timing views give the insertion delay behind their clock pins, and the tree
# is balanced against it.
set cts_cluster_size 8
set cts_max_skew     0.15                   ;# 1.5% of the clk_core period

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
# ahead of each station's clock pin close that offset at the slow corner, and
# delays scale alike at the fast one. A sg13g2_buf_2 on the station's 73 fF
# clock pin moved the offset 0.23 ns a step, as much as the offset itself,
# and left the flat skew at 0.301 ns (run 42). A sg13g2_buf_8 moves it about
# 0.10 ns a step.
set balance_cell  sg13g2_buf_8
set balance_steps 8                         ;# most buffers ahead of a pin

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

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_partitions {} {
    set lib $::env(PARTITION_DIR)/${::partition_master}_slow.lib
    set inside [expr {([clock_tree_path $lib min] + [clock_tree_path $lib max]) / 2.0}]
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
    for {set step 0} {$step <= $::balance_steps} {incr step} {
        set offset [expr {[mean_arrival $top_pins] - [mean_arrival $partition_pins] - $inside}]
        puts [format "cts: top registers %+.3f ns from the stations' mean arrival, %d buffers ahead of each station" $offset $step]
        if {$step > 0} {
            set gain [expr {$last_offset - $offset}]
            if {$offset < $gain / 2.0} {
                break
            }
        }
        if {$step == $::balance_steps || $offset <= 0.0} {
            break
        }
        foreach pin $partition_pins {
            set name [string map {/ _} [get_full_name $pin]]
            insert_buffer -buffer_cell $::balance_cell -load_pins $pin -buffer_name balance_$name -net_name balance_$name
        }
        detailed_placement
        estimate_parasitics -placement
        set last_offset $offset
    }
}
