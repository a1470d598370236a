source flow/lib/cells.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl

# HAND-OFF VIEWS OF ONE CORNER AND MODE
# The chip reads the finished level as a block: its abstract and a timing
# view for each corner, each view written in a session that holds only its
# own corner, from the constraints of its mode without the driving cell,
# which would be counted into every arc. The partitions are timed by their
# own views of the same corner. Every layer keeps its obstructions, since the
# top routes signals on TopMetal1 too.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name $::env(DESIGN_NAME)_$corner
if {$mode ne "func"} {
    set name $::env(DESIGN_NAME)_${mode}_$corner
}
read_db $::env(RESULTS_DIR)/final.odb
read_liberty $::env(KIT_CELL_LIB_[string toupper $corner])
read_liberty $::env(KIT_SRAM_LIB_[string toupper $corner])
if {[info exists partition_master]} {
    read_liberty $::env(PARTITION_DIR)/${partition_master}_$corner.lib
}
set channel [open $::env(REPORT_SDC_FILE)]
set kept [lsearch -all -inline -not -glob [split [read $channel] \n] "set_driving_cell*"]
close $channel
set view_sdc $::env(VIEW_DIR)/${name}_model.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel

# PARASITICS
# The functional session extracts the corner. Other modes read its SPEF, so
# that sessions running side by side never write one file twice.
set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner
if {$mode eq "func"} {
    source flow/lib/extract.tcl
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $spef.raw
    read_spef [scaled_spef $spef.raw $corner $spef.spef]
} else {
    read_spef $spef.spef
}

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
