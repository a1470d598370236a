# MARGINS
# The flow's extraction by corner reads at most 7 ps more setup slack and
# 19 ps more hold slack than sign-off on the 100 worst endpoints of each
# check and corner of both levels in runs 50 and 52 (design plan, Flow and
# sign-off extraction). The margins cover that and the fill that finishing
# adds.
set eco_setup_margin 0.03
set eco_hold_margin  0.03
set eco_electrical_margin 10               ;# percent under the slew and capacitance limits

# CLOCK LEAVES AND PARTITION BALANCE
# On the routed wires the top's tree reaches the west strip earlier than the
# east strip, 0.14 ns between their means at the slow corner in run 51, where
# the tree builder's estimates had shown no such gap. A leaf buffer adds about
# 0.09 ns at the slow corner and 0.045 ns at the fast one, so each leaf net
# whose registers arrive before the mean of the top's registers by more than
# half that at both corners gets one ahead of them. That moves the top's mean
# later, so the stations' balance of the tree stage (flow/mcf_top/clock.tcl)
# is then taken further on the extracted wires.
source flow/mcf_top/clock.tcl
set clock_leaf_cell sg13g2_buf_2
set clock_leaf_lead(slow) 0.045
set clock_leaf_lead(fast) 0.022

proc eco_clock_edits {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks clk_core]] \
            -filter "direction == input && is_clock == 1"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne $::partition_master && ![string match RM_* $master]} {
            lappend pins $pin
        }
    }
    set arrivals [corner_arrivals $pins]
    set means [corner_means $pins]
    set leaves {}
    dict for {name times} $arrivals {
        dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
    set count 0
    set moved 0
    dict for {net names} $leaves {
        set early 1
        foreach corner {slow fast} {
            set total 0.0
            foreach name $names {
                set total [expr {$total + [dict get $arrivals $name $corner]}]
            }
            if {$total / [llength $names] > [dict get $means $corner] - $::clock_leaf_lead($corner)} {
                set early 0
            }
        }
        if {$early} {
            insert_buffer -buffer_cell $::clock_leaf_cell -load_pins [get_pins $names] \
                -buffer_name clock_leaf_$count -net_name clock_leaf_$count
            incr count
            incr moved [llength $names]
        }
    }
    puts [format "eco: %d clock leaf buffers ahead of %d registers early at both corners, top's mean arrival %.3f ns (slow) and %.3f ns (fast)" \
        $count $moved [dict get $means slow] [dict get $means fast]]
    if {$count} {
        detailed_placement
        balance_partitions 1
    }
    return $count
}
