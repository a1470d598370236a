# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/rc.tcl
source $::env(KIT_DIR)/$kit_routing

# The kit's list also names pad and filler cells that no library here holds.
foreach pattern $::env(KIT_DONT_USE) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
