# MARGINS
# The flow's extraction by corner reads at most 7 ps more setup slack and
# 19 ps more hold slack than sign-off on the 100 worst endpoints of each
# check and corner of both levels in runs 50 and 52 (design plan, Flow and
# sign-off extraction). The margins cover that and the fill that finishing
# adds. Setup repair also routes its new buffers afresh, and on release
# 1.2's top a readout path repaired to the 0.03 ns margin came out at
# -0.048 ns once routed (run 59), so setup takes 0.1 ns.
set eco_setup_margin 0.1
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

# LATE LEAVES
# In run 59 the tree builder hung two landing registers of the register file,
# placed in the middle channel, each on a sg13g2_buf_1 of its own at the end
# of a branch that the router took 0.34 pF long. They arrived 0.37 ns after
# every other register of the top, and the top's skew was 0.507 ns at the
# slow corner. A leaf buffer that drives one register, arriving later than
# the top's mean by more than these at both corners, moves with its register
# beside the driver of its branch, so that the long branch becomes a data
# wire. There they arrive about 0.08 ns before the top's mean at both
# corners, so each takes a clock leaf buffer more, as an early leaf does.
# Hung on the branch without their leaf buffers, the two registers came
# 0.10 ns early at the slow corner and the flat skew there was 0.309 ns.
set clock_leaf_lag(slow) 0.20
set clock_leaf_lag(fast) 0.10

proc move_late_leaves {} {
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
    set names {}
    set moves {}
    dict for {name times} $arrivals {
        set late 1
        foreach corner {slow fast} {
            if {[dict get $times $corner] < [dict get $means $corner] + $::clock_leaf_lag($corner)} {
                set late 0
            }
        }
        if {!$late} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            continue
        }
        set leaf [get_cells -of_objects $drivers]
        if {[get_property [get_lib_cells -of_objects $leaf] is_buffer]} {
            lappend names [get_full_name $leaf]
            set input [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
            set branch [get_cells -of_objects [get_pins -of_objects $input -filter "direction == output"]]
            lappend moves [get_full_name [get_cells -of_objects [get_pins $name]]] [get_full_name $branch]
        }
    }
    if {[llength $names]} {
        set block [ord::get_db_block]
        foreach leaf $names {register branch} $moves {
            set box [[$block findInst $branch] getBBox]
            [$block findInst $leaf] setLocation [$box xMax] [$box yMin]
            [$block findInst $register] setLocation [$box xMax] [$box yMin]
        }
        set count 0
        foreach {register branch} $moves {
            insert_buffer -buffer_cell $::clock_leaf_cell -load_pins [get_pins -of_objects [get_cells $register] -filter "is_clock == 1"] \
                -buffer_name late_leaf_$count -net_name late_leaf_$count
            incr count
        }
        detailed_placement
    }
    puts "eco: [llength $names] late clock leaves moved with their registers beside their branch's driver ([join $names {, }])"
    return [llength $names]
}

proc eco_clock_edits {} {
    set removed [move_late_leaves]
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
            # The leaf buffer takes the drive of the leaf's driver, which
            # the tree builder sized for the leaf's load. A sg13g2_buf_2 on
            # two leaves of eight registers that a sg13g2_buf_8 had driven
            # gave 207 ps of clock slew at the typical corner (run 60), and
            # on leaves of gated clocks, whose drivers are inverters, up to
            # 323 ps (run 65).
            set cell $::clock_leaf_cell
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            if {[llength $driver] == 1} {
                set master [get_property [get_cells -of_objects $driver] ref_name]
                if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]
                        && [llength [get_lib_cells -quiet */sg13g2_buf_$drive]]} {
                    set cell sg13g2_buf_$drive
                }
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
                -buffer_name clock_leaf_$count -net_name clock_leaf_$count
            incr count
            incr moved [llength $names]
        }
    }
    puts [format "eco: %d clock leaf buffers ahead of %d registers early at both corners, top's mean arrival %.3f ns (slow) and %.3f ns (fast)" \
        $count $moved [dict get $means slow] [dict get $means fast]]
    if {$count} {
        detailed_placement
    }
    set trimmed [trim_clock_drivers]
    if {$count || $trimmed} {
        balance_partitions 1
    }

    # The trim and the balance read no derates, so the constraints are read
    # again behind them.
    read_sdc $::env(REPORT_SDC_FILE)
    if {[file exists constraints/$::env(DESIGN_NAME).eco.sdc]} {
        read_sdc constraints/$::env(DESIGN_NAME).eco.sdc
    }
    set_propagated_clock [all_clocks]
    return [expr {$removed + $count + $trimmed}]
}

# FAST CORNER TRIM
# Behind the leaf buffers the flat skew at the fast corner can still stand
# over its target at either end: the stations' latest registers after the
# top's earliest ones (run 52, gated entries of the readout merge and the
# accept buffer), or the top's latest registers after the stations'
# earliest ones (run 65, branches behind clock gates and small leaf
# drivers). The flat figure takes the stations' earliest and latest
# registers from their views; run 65's trim read only their latest, so it
# read 0.126 ns where the clock report read 0.154 ns, and did nothing. The
# trim works on the end of the flat span that lies in the top: a driver on
# the clock path of the top's earliest or latest register takes one size
# either way, whichever moves that register the right way with the lower
# flat skew, a measured step at a time. A resized cell keeps its nets, so
# each step is timed on the extracted wires. A step is kept if it moves that
# register the right way, leaves the clock pins under the slew bound, keeps
# the top's own skew within its targets or no worse, and leaves the top's
# latest register at the slow corner within the allowance of where it
# started and the flat skew at the slow corner within its target or no
# worse. A resized driver also moves its neighbours, so a step may leave the
# flat skew slightly worse, and the trim ends on the best state that it
# reached. The balance (flow/mcf_top/clock.tcl) then centres the top's
# registers on the stations'.
set trim_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set trim_goal      0.14                     ;# ns flat at the fast corner, 0.01 under the target
set trim_allowance 0.02                     ;# ns later for the top's latest register at the slow corner
set trim_slow_margin 0.01                   ;# ns under the flat target at the slow corner
set trim_tolerance 0.003                    ;# ns of flat skew that one step may add
set trim_slew_max  0.12                     ;# ns at typical, against sign-off's 0.150 at clock pins
set trim_depth     4                        ;# drivers tried up the clock path
set trim_steps     200

# The top's registers by corner, their earliest and latest, and the flat
# skew from the earliest to the latest register of the top or of a station,
# where a station's registers span its clock pin's arrival plus its view's
# clock tree paths
proc trim_figures {top_pins partition_pins} {
    set top [late_arrivals $top_pins]
    set partitions [late_arrivals $partition_pins]
    foreach corner {slow fast} {
        set low 1e30
        set high -1e30
        dict for {name times} $top {
            set time [dict get $times $corner]
            dict set figures $corner arrivals $name $time
            if {$time < $low} {
                set low $time
                dict set figures $corner first $name
            }
            if {$time > $high} {
                set high $time
                dict set figures $corner last $name
            }
        }
        dict set figures $corner low $low
        dict set figures $corner high $high
        set earliest 1e30
        set latest -1e30
        dict for {name times} $partitions {
            lassign [partition_span [get_pins $name] [dict get $times $corner] $corner] first last
            set earliest [expr {min($earliest, $first)}]
            set latest [expr {max($latest, $last)}]
        }
        dict set figures $corner partition_low $earliest
        dict set figures $corner partition_high $latest
        dict set figures $corner flat [expr {max($high, $latest) - min($low, $earliest)}]
    }
    return $figures
}

# Greatest rising slew at typical at the clock pins on a net
proc trim_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            with_output_to_variable text [list report_slews -scenes typ -digits 6 $pin]
            if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
                error "no rising slew at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $high)}]
        }
    }
    return $worst
}

# direction: 1 where the focus register is to come later, -1 earlier
proc trim_kept {before after start focus direction net} {
    foreach corner {slow fast} {
        set skew [expr {[dict get $after $corner high] - [dict get $after $corner low]}]
        if {$skew > max([set ::clock_skew_target_$corner], [dict get $before $corner high] - [dict get $before $corner low])} {
            return 0
        }
    }
    set moved [expr {$direction * ([dict get $after fast arrivals $focus] - [dict get $before fast arrivals $focus])}]
    return [expr {$moved > 0.0005
        && [dict get $after fast flat] <= [dict get $before fast flat] + $::trim_tolerance
        && [dict get $after slow high] <= [dict get $start slow high] + $::trim_allowance
        && [dict get $after slow flat] <= max([dict get $before slow flat], $::clock_skew_target_flat_slow - $::trim_slow_margin)
        && [trim_slew $net] <= $::trim_slew_max}]
}

proc trim_clock_drivers {} {
    set block [ord::get_db_block]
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

    # The clock report's figures carry no derates, so the trim reads none
    # either; eco_clock_edits reads the constraints again behind it.
    unset_timing_derate
    set figures [trim_figures $top_pins $partition_pins]
    set start $figures
    set best $figures
    set best_count 0
    set changes {}
    for {set step 0} {$step < $::trim_steps} {incr step} {
        if {[dict get $figures fast flat] <= $::trim_goal} {
            break
        }
        # The end of the flat span at the fast corner that lies in the top
        if {[dict get $figures fast high] >= [dict get $figures fast partition_high]
                && [dict get $figures fast high] - [dict get $figures fast partition_high]
                   >= [dict get $figures fast partition_low] - [dict get $figures fast low]} {
            set focus [dict get $figures fast last]
            set direction -1
        } elseif {[dict get $figures fast low] <= [dict get $figures fast partition_low]} {
            set focus [dict get $figures fast first]
            set direction 1
        } else {
            break
        }
        set pin [get_pins $focus]
        set kept 0
        for {set depth 0} {$depth < $::trim_depth && !$kept} {incr depth} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {![llength $driver]} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
            set master [get_property $cell ref_name]
            set index [lsearch -exact $::trim_cells $master]
            if {$index < 0 || [[$block findInst [get_full_name $cell]] isDoNotTouch]} {
                continue
            }
            # One size either way: a larger driver is faster, but loads the
            # net ahead of it more, which behind a clock gate of drive 1
            # can cost more than it saves.
            set best_step ""
            foreach size [list [lindex $::trim_cells [expr {$index - 1}]] [lindex $::trim_cells [expr {$index + 1}]]] {
                if {$size eq ""} {
                    continue
                }
                replace_cell $cell $size
                set next [trim_figures $top_pins $partition_pins]
                if {[trim_kept $figures $next $start $focus $direction [get_nets -of_objects $driver]]
                        && ($best_step eq "" || [dict get $next fast flat] < [dict get [lindex $best_step 1] fast flat])} {
                    set best_step [list $size $next]
                }
                replace_cell $cell $master
            }
            if {$best_step ne ""} {
                lassign $best_step size figures
                replace_cell $cell $size
                set kept 1
                lappend changes [list $cell $master]
                puts [format "eco: trim %s %s -> %s, flat skew at the fast corner %.4f ns" [get_full_name $cell] $master $size [dict get $figures fast flat]]
                if {[dict get $figures fast flat] < [dict get $best fast flat]} {
                    set best $figures
                    set best_count [llength $changes]
                }
            }
        }
        if {!$kept} {
            break
        }
    }
    foreach change [lreverse [lrange $changes $best_count end]] {
        replace_cell {*}$change
    }
    puts [format "eco: trim resized %d clock drivers, flat skew at the fast corner %.3f -> %.3f ns, top's latest register at the slow corner %.3f -> %.3f ns" \
        $best_count [dict get $start fast flat] [dict get $best fast flat] [dict get $start slow high] [dict get $best slow high]]
    return $best_count
}
