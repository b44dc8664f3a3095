source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl

# a planned scan enable tree where the design asks for one
if {[env_var_exists_and_non_empty SCAN_ENABLE_TCL]} {
  source $::env(SCAN_ENABLE_TCL)
}
