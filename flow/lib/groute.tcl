source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/8_cts.odb
set ::clock_tree_built 1
source flow/lib/timing.tcl
set_propagated_clock [all_clocks]
source flow/$::env(DESIGN_NAME)/clock.tcl
source flow/$::env(DESIGN_NAME)/route.tcl
unset_dont_use [get_lib_cells $hold_cells]

# PARTITION ANTENNAS
# The router cannot see the gates and drivers behind a partition's pins, so
# a diode is placed beside every partition input, and beside every gate that
# a partition drives, before the nets are routed.
if {[info exists partition_master]} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set diode_master [$db findMaster $antenna_cell]
    set gap [expr {round($partition_diode_gap * $dbu)}]
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
                    set x [expr {[$outline xMin] - $gap - [$diode_master getWidth]}]
                } else {
                    set x [expr {[$outline xMax] + $gap}]
                }
                lappend places [list $net $x [$pin yMin]]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
                        lassign [$cell getLocation] x y
                        lappend places [list $net [expr {$x + [[$cell getMaster] getWidth]}] $y]
                    }
                }
            }
        }
    }
    set count 0
    foreach place $places {
        lassign $place net x y
        set diode [odb::dbInst_create $block $diode_master partition_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    global_connect
    detailed_placement
    check_placement -verbose
    puts "groute: $count diodes beside partition pins and the gates they drive"
}

# LAYER CAPACITY
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# A route that overflows leaves its DEF and the congestion report to look at.
set congestion $::env(REPORTS_DIR)/groute_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    write_def $::env(RESULTS_DIR)/9_groute_failed.def
    error "global route overflows, see $congestion:\n$message"
}

# ESTIMATE FROM THE EXTRACTION RULES
# The estimate from the layers' unit resistance and capacitance put the
# top's clock tree 0.44 ns late and 0.40 ns uneven at the fast corner, where
# the routed wires gave 0.11 ns, and hold repair padded that (run 58). A
# level that sets estimate_from_rules estimates from the rules that
# extraction reads.
if {[info exists estimate_from_rules] && $estimate_from_rules} {
    source tools/hooks/estimate.tcl
}
source tools/hooks/hold.tcl

# PORT BUDGETS ON THE GLOBAL ROUTES
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read at the start of this
# stage, before any wire was estimated, they picked a pclk register that
# arrives 0.95 ns later on the global routes, and every pclk output then
# read up to 0.54 ns of hold to repair (run 49). They are read again here.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SETUP ON THE GLOBAL ROUTES
# A level whose settings give a margin here has setup repaired once more on
# the global routes, in the functional mode as behind the tree, before hold.
if {[info exists groute_setup_margin]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $groute_setup_margin -skip_buffer_removal
    detailed_placement
    global_route -end_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# HOLD ON THE GLOBAL ROUTES
# The clock wires to the SRAMs come out longer than estimated, so hold at
# their inputs is repaired again with the extra margin. The top holds no SRAM
# of its own.
set sram_clocks {}
if {[info exists sram_master]} {
    set srams [get_cells -filter "ref_name == $sram_master" *]
    set sram_clocks [get_pins -of_objects $srams -filter "direction == input"]
    set sram_clocks [lmap pin $sram_clocks {expr {[get_property $pin lib_pin_name] in $sram_clock_pins ? $pin : [continue]}}]
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clocks
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_args
detailed_placement
global_route -end_incremental
if {[llength $sram_clocks]} {
    set_clock_uncertainty -hold 0.05 $sram_clocks
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/groute_antennas.rpt]
puts "groute: $antennas antenna violations left"

# TIMING ON THE GLOBAL ROUTES
# The functional constraints hold scan_en and test_mode, as sign-off does.
read_sdc $::env(REPORT_SDC_FILE)
estimate_parasitics -global_routing
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/groute_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::env(REPORTS_DIR)/groute_hold_fast.rpt
set setup_slow 0.0
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    if {[$scene name] eq "slow"} {
        set setup_slow $setup
    }
    puts [format "groute %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" [$scene name] $setup \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area

# READY FOR DETAILED ROUTING
if {$setup_slow < $setup_slack_min} {
    write_def $::env(RESULTS_DIR)/9_groute_failed.def
    error [format "setup slack %.3f ns at the slow corner is under %.3f ns" $setup_slow $setup_slack_min]
}

set stage 9_groute
source flow/lib/save.tcl
