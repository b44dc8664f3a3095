# every supply reaches every rail and macro pin; cells are checked once they are placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# A rail that a strap of its net joins only far away still passes the check above, but feeds its
# row along the thin rail alone. No point of a rail may lie more than one M5 strap pitch from a
# stack up to a strap of its own net.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 5.4]
set unreached 0
foreach net_name {VDD VSS} {
  set rails {}
  set stacks {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
        if {[[$box getTechLayer] getName] eq "M2"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] >= 5} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $rails] || ![llength $straps]} {
    utl::error FLW 948 "$net_name has [llength $rails] M2 rails and [llength $straps] straps on M5 and above"
  }

  # stacks that end under a strap, by the rail's centre line
  set reached [dict create]
  foreach stack $stacks {
    lassign $stack x y
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict lappend reached $y $x
        break
      }
    }
  }

  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set points {}
    if {[dict exists $reached $y]} {
      foreach x [dict get $reached $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend points $x
        }
      }
    }
    if {![llength $points]} {
      set far [expr {$x1 - $x0}]
    } else {
      set points [lsort -integer $points]
      set far [expr {max([lindex $points 0] - $x0, $x1 - [lindex $points end])}]
      foreach west [lrange $points 0 end-1] east [lrange $points 1 end] {
        set far [expr {max($far, ($east - $west) / 2)}]
      }
    }
    if {$far > $reach} {
      if {[incr unreached] <= 10} {
        puts "unreached rail: $net_name M2 ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y]) to\
          ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y]), [llength $points] stacks,\
          a point [ord::dbu_to_microns $far] um from the nearest"
      }
    }
  }
  puts "$net_name: [llength $rails] rails, [llength $stacks] stacks from M2"
}
if {$unreached} {
  utl::error FLW 947 "$unreached rails have points more than [ord::dbu_to_microns $reach] um from a strap of their net"
}
