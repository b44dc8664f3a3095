source $::env(FLOW_COMMON)/hold_cells.tcl
# clock wires are estimated on M5: the platform's clock default is more than twice its resistance
set_wire_rc -clock -layer M5
