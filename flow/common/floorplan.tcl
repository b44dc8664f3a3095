proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# track grid of one layer in one direction: {offset pitch} in dbu
proc track_grid {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

proc snap {value offset pitch direction} {
  set steps [expr {double($value - $offset) / $pitch}]
  switch $direction {
    down    { set steps [expr {int(floor($steps))}] }
    up      { set steps [expr {int(ceil($steps))}] }
    nearest { set steps [expr {int(round($steps))}] }
  }
  return [expr {$offset + $steps * $pitch}]
}

# ports of one bus or a single port, in bit order
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit] && $bus eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "no port or bus named $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# ports whose names start with a prefix, each bus in bit order
proc prefixed_ports {prefix} {
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match "${prefix}*" $name]} {
      regsub {\[\d+\]$} $name {} bus
      dict set buses $bus 1
    }
  }
  set ports {}
  foreach bus [lsort [dict keys $buses]] {
    lappend ports {*}[bus_ports $bus]
  }
  return $ports
}

# spread ports evenly over [x_start, x_end] um on the north or south die edge,
# each on its own track of the layer
proc place_port_row {ports edge layer_name x_start x_end} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  lassign [track_grid $layer_name x] offset pitch
  set count [llength $ports]
  set start [dbu $x_start]
  set spacing [expr {double([dbu $x_end] - $start) / $count}]
  if {$spacing < $pitch} {
    utl::error FLW 902 "$count ports do not fit on $layer_name between $x_start and $x_end um"
  }
  set previous ""
  for {set i 0} {$i < $count} {incr i} {
    set x [snap [expr {$start + ($i + 0.5) * $spacing}] $offset $pitch nearest]
    if {$previous ne "" && $x <= $previous} {
      set x [expr {$previous + $pitch}]
    }
    set previous $x
    place_pin -pin_name [lindex $ports $i] -layer $layer_name \
      -location [list [um $x] [um $y]] -force_to_die_boundary
  }
}

# block instances of one master whose names match a pattern
proc find_macro_instances {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# lowest y at or above y_min, in dbu, that puts a macro on a row boundary and its
# horizontal pins on the tracks of their layer
proc macro_row_y {master y_min} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_origin [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set pin [lindex [[lindex [$master getMTerms] 0] getMPins] 0]
  set shape [lindex [$pin getGeometry] 0]
  set pin_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
  lassign [track_grid [[$shape getTechLayer] getName] y] track_offset track_pitch
  set y [snap $y_min $row_origin $row_height up]
  for {set i 0} {$i < $track_pitch} {incr i} {
    if {($y + $pin_centre - $track_offset) % $track_pitch == 0} {
      return $y
    }
    incr y $row_height
  }
  utl::error FLW 904 "no row of [$master getName] puts its pins on tracks"
}

# The keep-out around a macro comes from the rows that tapcell cuts at MACRO_ROWS_HALO_X and _Y.
# An instance halo on top of that made global placement diverge (GPL-0305), so none is set.
proc place_macro_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# placement blockage over a region in dbu, full or partial
proc add_placement_blockage {x1 y1 x2 y2 {max_density 0}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  if {$max_density > 0} {
    $blockage setMaxDensity [expr {100.0 * $max_density}]
  }
  return $blockage
}
