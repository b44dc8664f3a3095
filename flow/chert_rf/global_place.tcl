source $::env(TOP_DIR)/port_buffers.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
