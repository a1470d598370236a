# LIBRARIES
source flow/lib/cells.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl
source $::env(KIT_DIR)/setup.tcl

# PARTITION VIEWS
if {[info exists partition_master]} {
    read_lef $::env(PARTITION_DIR)/$partition_master.lef
    foreach corner {slow typ fast} {
        read_liberty -corner $corner $::env(PARTITION_DIR)/${partition_master}_$corner.lib
    }
}
