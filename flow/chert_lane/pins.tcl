source $::env(FLOW_COMMON)/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set column_width [expr {[um [$core dx]] / 4}]
set centre [expr {$core_left + 2 * $column_width}]

# component column c spans [c, c + 1) column widths, less a margin, and the clock takes the gap at the centre
set spans {}
for {set c 0} {$c < 4} {incr c} {
  lappend spans [list [expr {$core_left + $c * $column_width + 0.5}] [expr {$core_left + ($c + 1) * $column_width - 0.5}]]
}

# bits of component c in a bus of 128-bit sources, source by source
proc component_bits {bus c sources} {
  set ports {}
  for {set s 0} {$s < $sources} {incr s} {
    for {set i 0} {$i < 32} {incr i} {
      lappend ports "$bus\[[expr {128 * $s + 32 * $c + $i}]\]"
    }
  }
  return $ports
}

# north data: each component's constants and write data above its column
for {set c 0} {$c < 4} {incr c} {
  set ports [concat [component_bits cst_data $c 3] [component_bits wr_data $c 1] "wr_mask\[$c\]"]
  place_port_row $ports north M5 {*}[lindex $spans $c]
}

# south data: each component's operand bits below its column, x to w from west to east
for {set c 0} {$c < 4} {incr c} {
  set ports [concat [component_bits opnd_data $c 3] "opnd_dst_mask\[$c\]"]
  place_port_row $ports south M5 {*}[lindex $spans $c]
}

# clock at the centre of the north edge, where the top's branch arrives
place_port_row clk north M5 [expr {$centre - 0.2}] [expr {$centre + 0.2}]

# control at the centre on M3, four tracks apart
set control_spacing 0.144
set north_control [concat [prefixed_ports rd_] [bus_ports cst_valid] [bus_ports cst_tag] \
  [bus_ports wr_valid] [bus_ports wr_bank] [bus_ports wr_addr] [bus_ports rst_n] [prefixed_ports scan_]]
set half [expr {[llength $north_control] * $control_spacing / 2}]
place_port_row $north_control north M3 [expr {$centre - $half}] [expr {$centre + $half}]

set south_control [concat [bus_ports opnd_valid] [bus_ports opnd_slot] [bus_ports opnd_dst_addr]]
set half [expr {[llength $south_control] * $control_spacing / 2}]
place_port_row $south_control south M3 [expr {$centre - $half}] [expr {$centre + $half}]

# every port must have been placed by a rule above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "port [$bterm getName] has no pin rule"
  }
}
