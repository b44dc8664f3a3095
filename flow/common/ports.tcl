# lower-left corner that puts a cell next to a port, within the core and the rows
proc next_to_port {inst bterm} {
  global port_row_span
  set block [ord::get_db_block]
  if {![info exists port_row_span]} {
    set bottom ""
    set top ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$bottom eq "" || [$box yMin] < $bottom} {
        set bottom [$box yMin]
      }
      if {$top eq "" || [$box yMax] > $top} {
        set top [$box yMax]
      }
    }
    set port_row_span [list $bottom $top]
  }
  lassign $port_row_span bottom top
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set port [$bterm getBBox]
  set x [expr {([$port xMin] + [$port xMax] - [$master getWidth]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {([$port yMin] + [$port yMax] - [$master getHeight]) / 2}]
  set y [expr {max($bottom, min($y, $top - [$master getHeight]))}]
  return [list $x $y]
}
