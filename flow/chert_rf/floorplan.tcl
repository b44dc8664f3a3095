source $::env(FLOW_COMMON)/floorplan.tcl
source $::env(TOP_DIR)/macros.tcl
source $::env(TOP_DIR)/pins.tcl
