set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {[um [$die xMin]] + [um [$die dx]] / 2}]

# operands: each port on the south edge straight under the lane pin that drives it, on that
# pin's layer and track, so that the port buffer in the strip between them takes two short wires
foreach port [prefixed_ports opnd_] {
  set net [[$block findBTerm $port] getNet]
  set lane_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "chert_lane"} {
      set lane_pin $iterm
    }
  }
  if {$lane_pin eq ""} {
    utl::error FLW 942 "$port does not connect straight to a lane pin"
  }
  set box [$lane_pin getBBox]
  set layer [[[lindex [[lindex [[$lane_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name $port -layer $layer \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$die yMin]]] \
    -pin_size [list [um [$box dx]] [um [$box dy]]] -force_to_die_boundary
}

# north pins four M5 tracks apart
set pitch 0.192

# clock at the centre of the north edge
place_port_row clk north M5 [expr {$centre - $pitch / 2}] [expr {$centre + $pitch / 2}]

# ports of the chains that pass straight through the top to lane l: scan_in and scan_out 4l+4 to 4l+7
proc lane_chain_ports {lane} {
  set ports {}
  foreach bus {scan_in scan_out} {
    for {set i 0} {$i < $::env(LANE_CHAINS)} {incr i} {
      lappend ports "$bus\[[expr {$::env(TOP_CHAINS) + $lane * $::env(LANE_CHAINS) + $i}]\]"
    }
  }
  return $ports
}

# west of the clock: reset and the top's own chains, then the intake's operations and
# configuration responses
set top_chains {}
foreach bus {scan_out scan_in} {
  for {set i 0} {$i < $::env(TOP_CHAINS)} {incr i} {
    lappend top_chains "$bus\[$i\]"
  }
}
set west_ports [concat [bus_ports cfg_valid] [bus_ports cfg_data] [prefixed_ports op_] \
  $top_chains [bus_ports scan_en] [bus_ports rst_n]]
set west_end [expr {$centre - 2 * $pitch}]
place_port_row $west_ports north M5 [expr {$west_end - [llength $west_ports] * $pitch}] $west_end

# east of the clock: ALU results lane by lane over the arbiter, then the returns beside their
# SRAMs. Lane 2's chain ports fall between the results of lanes 1 and 2, which lie above that
# lane's scan pins, and lane 3's end the row, nearest to its pins.
set east_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane == 2} {
    lappend east_ports {*}[lane_chain_ports 2]
  }
  lappend east_ports "wb_valid\[$lane\]"
  foreach {bus width} {wb_slot 2 wb_addr 8 wb_mask 4 wb_data 128} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend east_ports "$bus\[$bit\]"
    }
  }
}
foreach bus {ret_valid ret_beat ret_tx_ready ret_rx_ready ret_credit ret_slot_req ret_lane ret_addr ret_mask ret_active ret_data} {
  lappend east_ports {*}[bus_ports $bus]
}
lappend east_ports {*}[lane_chain_ports 3]
set east_start [expr {$centre + 2 * $pitch}]
set east_end [expr {$east_start + [llength $east_ports] * $pitch}]
foreach inst [find_macro_instances fakeram7_64x256 {return_sram\d}] {
  set east_end [expr {min($east_end, [um [[$inst getBBox] xMin]] - $::env(MACRO_ROWS_HALO_X))}]
}
place_port_row $east_ports north M5 $east_start $east_end

# lanes 0 and 1: chain ports right above the lane's own scan pins, west of the intake's ports
foreach lane {0 1} {
  set pins {}
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set middle [um [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]]
  set ports [lane_chain_ports $lane]
  set half [expr {[llength $ports] * $pitch / 2}]
  place_port_row $ports north M5 [expr {$middle - $half}] [expr {$middle + $half}]
}

# every port must have been placed by a rule above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 943 "port [$bterm getName] has no pin rule"
  }
}
