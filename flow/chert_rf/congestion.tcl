source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FASTROUTE_TCL)

# the placed and repaired design routed again, so that this session holds the congestion map
global_route -congestion_iterations 50
gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_congestion.csv

# macro outlines for the picture
set outlines [open $::env(REPORTS_DIR)/5_1_macros.csv w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [join [list [$inst getName] {*}[lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]] ,]
  }
}
close $outlines
