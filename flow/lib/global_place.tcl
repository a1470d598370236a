source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/3_grid.odb
source flow/lib/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_design_area

# CONSTRAINTS
# Every object that the constraints name must exist, so each query in the
# files is run again on the placed netlist.
set unmatched 0
foreach file [list $::env(SDC_FILE) $::env(REPORT_SDC_FILE)] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {query command patterns} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks)\s+(\{[^\}]*\}|[^\]\s]+)\]} $text] {
        foreach pattern [string trim $patterns "{}"] {
            if {[llength [$command -quiet $pattern]] == 0} {
                puts "unmatched in [file tail $file]: $command $pattern"
                incr unmatched
            }
        }
    }
}
if {$unmatched} {
    lappend faults "$unmatched constraint queries match nothing"
}

# Scan outputs are driven by ties until the chains are stitched after this
# stage, so they are the only ports left out here.
set scan_outputs [lmap chain $scan_chain_plan {lindex $chain 2}]
check_setup -verbose > $::env(REPORTS_DIR)/check_setup.rpt
set channel [open $::env(REPORTS_DIR)/check_setup.rpt]
set lines [split [read $channel] \n]
close $channel
set open_items {}
set heading ""
foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    set item [string trim $line]
    if {$item eq "" || $item in $scan_outputs} {
        continue
    }
    lappend open_items "$heading $item"
}
if {[llength $open_items]} {
    puts [join [lrange $open_items 0 19] \n]
    lappend faults "[llength $open_items] items from check_setup"
}

# MACROS
# Each macro is fixed in the core, on the manufacturing grid, and clear of
# the rows and of the other macros.
set grid [expr {round($manufacturing_grid * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
            lappend faults "$name covers row [$row getName]"
            break
        }
    }
    lappend macros $inst
}

# SUPPLIES
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$floating < 10} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr floating
        }
    }
}
if {$floating} {
    lappend faults "$floating supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
        lappend faults "grid $net: $message"
    }
}

# TIMING
report_worst_slack -max
report_tns -max

# A failed stage leaves only a DEF to look at, so that make runs it again.
if {[llength $faults]} {
    write_def $::env(RESULTS_DIR)/4_global_failed.def
    error "global placement checks failed:\n[join $faults \n]"
}
puts "global placement checks passed"

set stage 4_global
source flow/lib/save.tcl
