source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/4_global.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block ${name}_net]
    }
    return [$bterm getNet]
}

set scan_masters [dict values $scan_twin]
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend flops_by_clock $clock $inst
}
dict for {clock flops} $flops_by_clock {
    puts "scan stitch: [llength $flops] flops on $clock"
}

# CHAIN ORDER
# Flops of one clock are shared out among its chains from north to south,
# and each chain runs through its share in columns, so that it ends next to
# the pin that it leaves by.
set chains_by_clock {}
foreach chain $scan_chain_plan {
    dict lappend chains_by_clock [lindex $chain 0] $chain
}
set column [expr {round($scan_column_width * $dbu)}]
set stitched {}
dict for {clock chains} $chains_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
        error "no scan flops on $clock"
    }
    set flops {}
    foreach inst [dict get $flops_by_clock $clock] {
        lassign [centre $inst] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -decreasing -index 1 $flops]
    set count [llength $chains]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set share [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        lassign [lindex $chains $k] clock scan_in scan_out partition
        if {[llength $partition]} {
            lassign $partition part_inst part_in part_out
            set exit_x [[[[$block findInst $part_inst] findITerm $part_in] getBBox] xMin]
        } else {
            set exit_x [[[$block findBTerm $scan_out] getBBox] xMin]
        }
        set keyed {}
        foreach flop $share {
            lassign $flop x y inst
            lappend keyed [list [expr {$x / $column}] $y $inst]
        }
        set columns [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
        set west_first [expr {abs([lindex $columns end] * $column - $exit_x) <= abs([lindex $columns 0] * $column - $exit_x)}]
        set order {}
        set upward 0
        foreach c [expr {$west_first ? $columns : [lreverse $columns]}] {
            set members [lsearch -all -inline -integer -index 0 $keyed $c]
            set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
            foreach item $members {
                lappend order [lindex $item 2]
            }
            set upward [expr {!$upward}]
        }

        # A chain never ends on the first stage of a synchronizer.
        set last [lindex $order end]
        if {[string match $sync_first_stage [$last getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 $last]
        }

        # STITCH
        set previous [port_net $block $scan_in]
        foreach inst $order {
            set scd [$inst findITerm $scan_data_pin]
            $scd disconnect
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        if {[llength $partition]} {
            set part [$block findInst $part_inst]
            set latch_name [string map {[ _ ] _} "scan_lockup_$scan_in"]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $latch_name]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[[lindex $order end] findITerm CLK] getNet]
            set tie [odb::dbInst_create $block [$db findMaster [lindex [split $tie_high_port /] 0]] ${latch_name}_tie]
            set tie_net [odb::dbNet_create $block ${latch_name}_reset_b]
            [$tie findITerm [lindex [split $tie_high_port /] 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set latch_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $latch_net
            set in_pin [$part findITerm $part_in]
            $in_pin disconnect
            $in_pin connect $latch_net
            set pin_box [$in_pin getBBox]
            foreach cell [list $latch $tie] {
                $cell setLocation [expr {[$pin_box xMin] - 20 * $dbu}] [$pin_box yMin]
                $cell setPlacementStatus PLACED
            }
            set out_pin [$part findITerm $part_out]
            if {[$out_pin getNet] eq "NULL"} {
                $out_pin connect [odb::dbNet_create $block [string map {[ _ ] _} "scan_$part_inst$part_out"]]
            }
            set previous [$out_pin getNet]
        }
        set out_term [$block findBTerm $scan_out]
        $out_term disconnect
        $out_term connect $previous
        lappend stitched [list $scan_in $scan_out $clock [llength $order] [lindex $partition 0]]
    }
}

# TIES LEFT WITHOUT LOADS
set tie_masters [list [lindex [split $tie_low_port /] 0] [lindex [split $tie_high_port /] 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect

# CHAIN REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-12s %-12s %-10s %6s %s" input output clock flops partition]
foreach chain $stitched {
    puts $report [format "%-12s %-12s %-10s %6d %s" {*}$chain]
}
close $report
puts "scan stitch: [llength $stitched] chains"

source flow/lib/timing.tcl
set stage 5_stitch
source flow/lib/save.tcl
