set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc expect_macros {instances count what} {
  if {[llength $instances] != $count} {
    utl::error FLW 941 "expected $count $what, found [llength $instances]"
  }
}

# highest row boundary that keeps a macro under the core's north edge with its pins on
# the tracks of their layer
proc north_flush_y {master} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_origin [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set shape [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
  set pin_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
  lassign [track_grid [[$shape getTechLayer] getName] y] track_offset track_pitch
  set y [snap [expr {[[$block getCoreArea] yMax] - [$master getHeight]}] $row_origin $row_height down]
  for {set i 0} {$i < $track_pitch} {incr i} {
    if {($y + $pin_centre - $track_offset) % $track_pitch == 0} {
      return $y
    }
    incr y -$row_height
  }
  utl::error FLW 946 "no row of [$master getName] puts its pins on tracks"
}

# lanes abreast over the operand strip, u_lane0 west to u_lane3 east, channels between them
set lanes [find_macro_instances chert_lane {^u_lane\d$}]
expect_macros $lanes 4 "lane partitions"
set channel [dbu $::env(TOP_CHANNEL)]
set lane_y [expr {[$die yMin] + [dbu $::env(TOP_OPERAND_STRIP)]}]
foreach inst $lanes {
  regexp {(\d)$} [$inst getName] -> lane
  set x [expr {[$die xMin] + $lane * ([[$inst getMaster] getWidth] + $channel)}]
  place_macro_fixed $inst $x $lane_y R0
}

# The band's M5 straps stop above the lanes' north pins at the second row, so the VSS rail under
# the first row would be fed only along its length (2.5% of drop at sign-off). That row is left out.
set lane_top [expr {$lane_y + [[[lindex $lanes 0] getMaster] getHeight]}]
set first_band_row [expr {$lane_top + [dbu $::env(MACRO_ROWS_HALO_Y)]}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $first_band_row} {
    odb::dbRow_destroy $row
  }
}

# the rows keep off the south edge, where their rails would overhang the die
set south_margin [expr {[$die yMin] + [dbu $::env(TOP_EDGE_MARGIN)]}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $south_margin} {
    odb::dbRow_destroy $row
  }
}

# constant file at the band's west end, mirrored so that the pins face east
set gap [dbu $::env(SRAM_GAP)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set constant_srams [find_macro_instances fakeram_256x128 {constant_sram\d}]
expect_macros $constant_srams 2 "constant file SRAMs"
foreach inst $constant_srams {
  regexp {constant_sram(\d)} [$inst getName] -> index
  set master [$inst getMaster]
  set x [snap [expr {[$core xMin] + $index * ([$master getWidth] + $gap)}] [$core xMin] $site_width up]
  place_macro_fixed $inst $x [north_flush_y $master] MY
}

# return buffer at the band's east end, pins facing west. Side by side under the north
# edge, since stacked they would be taller than the band, and the south half stays free
# for the buses into lane 3
set return_srams [find_macro_instances fakeram7_64x256 {return_sram\d}]
expect_macros $return_srams 2 "return buffer SRAMs"
foreach inst $return_srams {
  regexp {return_sram(\d)} [$inst getName] -> index
  set master [$inst getMaster]
  set x [snap [expr {[$core xMax] - (2 - $index) * [$master getWidth] - (1 - $index) * $gap}] [$core xMin] $site_width down]
  place_macro_fixed $inst $x [north_flush_y $master] R0
}
