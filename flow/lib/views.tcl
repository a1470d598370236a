source flow/lib/cells.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl
read_db $::env(RESULTS_DIR)/7_place.odb

# LIBERTY OF ONE CORNER
# Each timing view is written in a session that holds only its own corner,
# since with several corners loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_liberty $::env(KIT_CELL_LIB_[string toupper $corner])
read_liberty $::env(KIT_SRAM_LIB_[string toupper $corner])

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell at the clock port would be counted into every arc of the
# view, so its lines are left out of the functional constraints.
set channel [open $::env(REPORT_SDC_FILE)]
set kept {}
foreach line [split [read $channel] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
close $channel
set view_sdc $::env(RESULTS_DIR)/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc
source $::env(KIT_DIR)/rc.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
# ABSTRACT
# Every layer in use is closed over the whole outline but TopMetal1, which
# holds only the supply pins. The top's straps continue these across the
# channels.
if {$corner eq "slow"} {
    set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set inside 0
    set skip 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set inside 1
        } elseif {$inside && [string trim $line] eq "END"} {
            set inside 0
        }
        if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
        }
        if {!($inside && $skip)} {
            lappend kept $line
        }
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
