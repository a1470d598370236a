# SETTINGS

proc setting {name {default ""}} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} { return $env($name) }
    if {$default ne ""} { return $default }
    puts stderr "synth.tcl: $name is not set"
    exit 1
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES

# The first library sets the units, so the cells come before the macros.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use -quiet [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
if {[info exists env(SYNTH_RC)] && $env(SYNTH_RC) ne ""} { source $env(SYNTH_RC) }

# DESIGN RULES

# Registers keep their polarity, names and twins, so that equivalence and the
# netlist checks pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [setting SYNTH_RESETS]

# DESIGN

set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_SOURCES]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# The clock gates are placed by hand in the RTL, and one whose enable is
# constant would otherwise be removed.
set gate_cell [setting SYNTH_CLOCK_GATE none]
set gates [get_cells -hierarchical -quiet -filter "ref_name == $gate_cell"]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS

synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# REPORTS

report_results
report_estimate
report_cell_usage
report_checks -path_count 10

set flops {0 0.0}
set macros {0 0.0}
set clock_gates {0 0.0}
set logic {0 0.0}
# Black boxes have no area and are counted as macros.
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_hierarchical]} {
        set group macros
    } elseif {[get_property $cell ref_name] eq $gate_cell} {
        set group clock_gates
    } else {
        set group logic
    }
    lassign [set $group] count sum
    set $group [list [incr count] [expr {$sum + $area}]]
}
foreach register [all_registers -cells] {
    if {[get_property $register is_macro] || [get_property $register is_memory]} continue
    set area [get_property $register area]
    lassign $flops count sum
    set flops [list [incr count] [expr {$sum + $area}]]
    lassign $logic count sum
    set logic [list [incr count -1] [expr {$sum - $area}]]
}

set report [open $out/area.rpt w]
puts $report [format "%-16s %8s %14s" group cells "area um2"]
set cells 0
set total 0.0
foreach group {flops logic clock_gates macros} {
    lassign [set $group] count sum
    puts $report [format "%-16s %8d %14.1f" $group $count $sum]
    incr cells $count
    set total [expr {$total + $sum}]
}
puts $report [format "%-16s %8d %14.1f" total $cells $total]
puts $report ""
puts $report [format "worst setup slack %.3f ns, total negative slack %.3f ns (ideal clocks, wires by fanout)" \
    [worst_slack -max] [total_negative_slack -max]]
close $report
