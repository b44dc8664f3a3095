source $::env(FLOW_COMMON)/pdn.tcl

connect_supplies

# core grid, whose M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps run on over the SRAMs and feed their M4 pins
add_sram_grids M5 $::env(MACRO_ROWS_HALO_X)
