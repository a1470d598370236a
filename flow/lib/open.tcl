# LIBRARIES
source flow/lib/cells.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl
source $::env(KIT_DIR)/setup.tcl
