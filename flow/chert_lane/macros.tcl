source $::env(FLOW_COMMON)/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [find_macro_instances fakeram7_256x32 {bank[0-3]_comp[0-3]}]
if {[llength $macros] != 16} {
  utl::error FLW 910 "expected 16 bank SRAMs, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# bank rows: banks 2 and 3 above the logic strip, banks 0 and 1 above them
set lower_y [macro_row_y $master [expr {[$core yMin] + [dbu $::env(LANE_STRIP_HEIGHT)]}]]
set upper_y [macro_row_y $master [expr {$lower_y + $macro_height + [dbu $::env(LANE_ROW_GAP)]}]]
if {$upper_y + $macro_height > [$core yMax]} {
  utl::error FLW 911 "bank rows end above the core"
}

# component columns x, y, z, w from west to east; in each, banks 0 and 2 are mirrored on the
# west side and banks 1 and 3 sit on the east side, so that all pins face the channel between them
set column_width [expr {[$core dx] / 4}]
foreach inst $macros {
  regexp {bank([0-3])_comp([0-3])} [$inst getName] -> bank comp
  set column_left [expr {[$core xMin] + $comp * $column_width}]
  set y [expr {$bank < 2 ? $upper_y : $lower_y}]
  if {$bank % 2 == 0} {
    set x [snap $column_left [$core xMin] $site_width up]
    set orientation MY
  } else {
    set x [snap [expr {$column_left + $column_width - $macro_width}] [$core xMin] $site_width down]
    set orientation R0
  }
  place_macro_fixed $inst $x $y $orientation
  dict set channel $comp [expr {$bank % 2}] $x
}

# channels keep room for the pin escapes: partial blockages cap the density there
for {set comp 0} {$comp < 4} {incr comp} {
  set west [expr {[dict get $channel $comp 0] + $macro_width}]
  set east [dict get $channel $comp 1]
  add_placement_blockage $west $lower_y $east [expr {$upper_y + $macro_height}] $::env(LANE_CHANNEL_DENSITY)
}
