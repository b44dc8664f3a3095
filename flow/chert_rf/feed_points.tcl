read_db $::env(RESULTS_DIR)/2_floorplan.odb

# the chip's M8 grid crosses the block's M7 straps on horizontal lines, VDD and VSS
# alternating, each net every TOP_FEED_PITCH um
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $::env(TOP_FEED_PITCH)]
set report [open $::env(FEED_POINTS) w]
puts $report "# feed points for the \[power\] table: layer, x, y in um, on the M7 straps, every $::env(TOP_FEED_PITCH) um on each net"
foreach net_name {VDD VSS} first_line [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] < [$die dy] / 2} {
        continue
      }
      dict set straps [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
    }
  }
  if {![dict size $straps]} {
    utl::error FLW 944 "$net_name has no M7 straps"
  }
  set points {}
  foreach x [lsort -integer [dict keys $straps]] {
    lassign [dict get $straps $x] y_min y_max
    for {set y [expr {[$die yMin] + $first_line}]} {$y < [$die yMax]} {incr y $pitch} {
      if {$y >= $y_min && $y <= $y_max} {
        lappend points [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  puts $report "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [dict size $straps] M7 straps, [llength $points] feed points"
}
close $report
