source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
