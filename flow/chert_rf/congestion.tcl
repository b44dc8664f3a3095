# routing congestion of the final global route and the macro outlines, for the picture
gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_congestion.csv

set outlines [open $::env(REPORTS_DIR)/5_1_macros.csv w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [join [list [$inst getName] {*}[lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]] ,]
  }
}
close $outlines
