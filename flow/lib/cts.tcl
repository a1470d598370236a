source flow/lib/open.tcl

# A database keeps the partition views that it was made with, so a level
# with partitions reads its placement as DEF, on the views that open.tcl has
# just read from the routed partition. DEF carries no supply rules, so the
# grid stage's are set again.
if {[info exists partition_master]} {
    read_def $::env(RESULTS_DIR)/7_place.def
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
} else {
    read_db $::env(RESULTS_DIR)/7_place.odb
}
source flow/lib/timing.tcl
source flow/$::env(DESIGN_NAME)/clock.tcl

set block [ord::get_db_block]

# CELLS THAT DRIVE NOTHING
# Stitching moves each scan output port onto its chain and leaves the port's
# old buffer on a net that still bears the port's name. Sign-off reads that
# net as a second driver of the port, so such cells go with their nets.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            lappend outputs $net
            incr loaded [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {[llength $outputs] && !$loaded} {
        puts "cts: [$inst getName] drives nothing and is removed"
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
    }
}

# CLOCK GATES BY THEIR REGISTERS
# Placement puts a clock gate beside its enable logic, which can be far from
# the registers that it clocks; the gated net then needs a tree of its own
# that arrives late, and hold repair pads every short path into those
# registers. Each gate goes to the centre of its registers instead, so that
# the tree balances through a short gated net. A gate whose registers lie in
# both strips of the top stays put, since their centre is over a partition
# or in a channel. A level sets gate_span_max to 0 to leave its gates alone.
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set net [[$inst findITerm $clock_gate_out_pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set x 0.0
    set y 0.0
    set sinks 0
    set xs {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst} {
            continue
        }
        set box [$sink getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        lappend xs [$box xMin]
        incr sinks
    }
    set dbu [$block getDbUnitsPerMicron]
    if {$sinks && $gate_span_max > 0 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) <= $gate_span_max * $dbu} {
        $inst setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
        incr gates_moved
    }
}
puts "cts: $gates_moved clock gates moved to the centre of their registers"
detailed_placement

# Delay cells are kept out of synthesis and placement, and serve hold repair
# from here on.
unset_dont_use [get_lib_cells $hold_cells]

# ESTIMATE FROM THE EXTRACTION RULES
# On the layers' unit resistance and capacitance the top's registers read
# 0.10 ns later at the fast corner than extracted, against the stations'
# views, which come from extracted wires, and hold repair padded 361 of the
# combiner's landing registers for that offset (run 60). A level that sets
# estimate_from_rules estimates from the rules that extraction reads, at
# this stage and at global route.
if {[info exists estimate_from_rules] && $estimate_from_rules} {
    source tools/hooks/estimate.tcl
}
source tools/hooks/hold.tcl

# CLOCK TREE
estimate_parasitics -placement
source tools/hooks/cts.tcl
if {[info procs place_clock_roots] ne ""} {
    place_clock_roots
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_tool_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# A level with partitions evens its registers' clock with theirs
if {[info procs balance_partitions] ne ""} {
    balance_partitions
}

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival at the registers, which
# is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SETUP REPAIR
# scan_en and test_mode are held as in the functional mode, so that no cell
# is spent on paths that sign-off never times. Buffer removal stays off, as
# in the placement repair, because it can drive scan links through inverter
# pairs.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# HOLD REPAIR
# The scan enable and the reset bypass are set free again, so that the shift
# paths get their hold repair too. The SRAM inputs get their extra margin as
# a larger hold uncertainty for this session alone.
unset_case_analysis [get_ports {scan_en test_mode}]
# The top holds no SRAM of its own.
set sram_clocks {}
if {[info exists sram_master]} {
    set srams [get_cells -filter "ref_name == $sram_master" *]
    set sram_clocks [get_pins -of_objects $srams -filter "direction == input"]
    set sram_clocks [lmap pin $sram_clocks {expr {[get_property $pin lib_pin_name] in $sram_clock_pins ? $pin : [continue]}}]
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clocks
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_args
if {[llength $sram_clocks]} {
    set_clock_uncertainty -hold 0.05 $sram_clocks
}
detailed_placement
check_placement -verbose
global_connect

# REPORTS
# The functional constraints hold scan_en and test_mode, as sign-off does.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::env(REPORTS_DIR)/cts_hold_fast.rpt
foreach scene [sta::scenes] {
    puts [format "cts %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area

set stage 8_cts
source flow/lib/save.tcl
