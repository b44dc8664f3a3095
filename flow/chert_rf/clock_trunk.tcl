# The lanes' clk pins left the clock net before the tree was built (pre_cts.tcl), so that the
# builder balanced the top's registers alone and added no delay chains to meet the lanes'
# insertion. The lanes now get a trunk of their own from the clk port, an H over the four pins,
# which lie at the centres of the lanes' north edges under the port. Their registers see the
# clock at the trunk's arrival plus the lane's own insertion delay. The top's register tree then
# starts behind enough buffers at its root to meet them.

# hook scripts run inside a procedure, so the state that the procedures below share is global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block $::block
set dbu $::dbu

# lane insertion delay from the lane's slow view, rising edge
set view [open $::env(LANE_VIEWS_DIR)/chert_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion]} {
  utl::error FLW 955 "no max_clock_tree_path in the lane's slow view"
}
set ::lane_insertion $lane_insertion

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

proc lane_register_mean {} {
  set total 0.0
  foreach entry $::lane_clock_pins {
    set iterm [lindex $entry 0]
    set total [expr {$total + [late_arrival [get_pins [[$iterm getInst] getName]/clk]]}]
  }
  return [expr {$total / [llength $::lane_clock_pins] + $::lane_insertion}]
}

# a trunk buffer at x, y (um) on the net given, returning its output net
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# the port and the lane pins, in order of x
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set lanes {}
foreach entry $::lane_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  lappend lanes [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
}
set lanes [lsort -real -index 0 $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 958 "expected 4 lane clock pins, found [llength $lanes]"
}

# loads of the register tree's root, before the trunk joins the port's net
set register_root_loads {}
foreach iterm [$port_net getITerms] {
  lappend register_root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The H: a buffer at the port, one over the middle of the lanes and one over each pair, which
# drives both pins. Each further stage costs more than the wire that it shortens: with repeaters
# every 60 um and a buffer at each pin, the pins saw the clock 57 ps later at SS.
set trunk_y [expr {[lindex $lanes 0 1] + 3.0}]
set centre_x [expr {([lindex $lanes 0 0] + [lindex $lanes 3 0]) / 2}]
set root_net [trunk_buffer lane_clock_root $port_x [expr {$port_y - 3.0}] $port_net]
set centre_net [trunk_buffer lane_clock_centre $centre_x $trunk_y $root_net]
foreach pair {0 1} {
  set first [lindex $lanes [expr {2 * $pair}]]
  set second [lindex $lanes [expr {2 * $pair + 1}]]
  set pair_x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  set pair_net [trunk_buffer lane_clock_pair$pair $pair_x $trunk_y $centre_net]
  [lindex $first 2] connect $pair_net
  [lindex $second 2] connect $pair_net
}

# Delay at the register tree's root until the lanes' registers are no later than the top's mean
# at the slow corner. The lanes come out later against the top at the fast corner (by 8 ps more in
# a trial at global route), so the balance at SS leans the other way.
estimate_parasitics -placement
set first [expr {[lane_register_mean] - [top_register_mean]}]
set added 0
while 1 {
  set late [expr {[lane_register_mean] - [top_register_mean]}]
  if {$late <= 0 || $added >= 16} {
    break
  }
  insert_buffer -load_pins [get_pins $register_root_loads] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list $port_x [expr {$port_y - 4.5 - 1.08 * $added}]] \
    -buffer_name register_clock_delay_$added -net_name register_clock_delay_net_$added
  incr added
  estimate_parasitics -placement
}
utl::info FLW 957 "lane registers [format %.1f $first] ps after the top's mean before, [format %.1f $late] ps after $added buffers at the register root"

# each lane against the top's mean
set top_mean [top_register_mean]
foreach lane $lanes {
  set name [[[lindex $lane 2] getInst] getName]
  set arrival [late_arrival [get_pins $name/clk]]
  utl::info FLW 959 [format "%s: clk pin %.1f ps, registers %.1f ps against the top's mean %.1f ps" \
    $name $arrival [expr {$arrival + $lane_insertion}] $top_mean]
}
