# The builder's macro tree reaches each lane's clk pin with no regard to the register tree's
# latency, and in run top_strip the lanes' registers saw the clock 73 to 113 ps before the top's.
# Each lane branch gets clock buffers in front of its pin until the lane's registers (the pin's
# arrival plus the lane's own insertion delay from its view) come within half a buffer of the top
# registers' mean arrival at the slow corner.
set block [ord::get_db_block]

# the lane's insertion delay from its slow view, rising edge
set view [open $::env(LANE_VIEWS_DIR)/chert_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion]} {
  utl::error FLW 955 "no max_clock_tree_path in the lane's slow view"
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 956 "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq "chert_lane"} {
      continue
    }
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

set buffer_cell BUFx12_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chert_lane"} {
    continue
  }
  set lane [$inst getName]
  set pin [get_pins $lane/clk]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set added 0
  set step 0.0
  set first [expr {[top_register_mean] - [late_arrival $pin] - $lane_insertion}]
  while 1 {
    set early [expr {[top_register_mean] - [late_arrival $pin] - $lane_insertion}]
    if {$early < $step / 2 || $added >= 12} {
      break
    }
    set before [late_arrival $pin]
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 1.5 + 0.54 * $added}]]
    insert_buffer -load_pins $pin -buffer_cell $buffer_cell -location $location \
      -buffer_name ${lane}_clock_delay_$added -net_name ${lane}_clock_delay_net_$added
    incr added
    estimate_parasitics -placement
    set step [expr {[late_arrival $pin] - $before}]
  }
  utl::info FLW 957 "$lane: registers [format %.1f $first] ps before the top's mean, [format %.1f $early] ps after $added clock buffers"
}
