# In run top_strip, repair has grown scan_en into a tree 17 buffers deep with up to 95 SE pins on
# a net, and those nets routed at up to 2.3 times the slew that placement estimated, over the
# limit at FF. The network is rebuilt here as a planned tree and kept from later repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# port buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 975 "scan_en has no buffer of its own at the port"
}
set root_net [[$port_buffer findITerm Y] getNet]
lassign [[$port_buffer findITerm Y] getAvgXY] found port_x
set port_x [expr {double($port_x) / $dbu}]

# Sinks behind it, and the buffers that placement repair put between. A tree that this script
# built before is dont_touch, and odb refuses to disconnect a pin from such a net (ODB-0372), so
# the mark is cleared on the way.
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $root_net]
$port_net setDoNotTouch 0
$port_buffer setDoNotTouch 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      $inst setDoNotTouch 0
      set output [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
      lappend old_nets $output
      lappend pending $output
    } elseif {[string match INV* $master]} {
      utl::error FLW 976 "scan_en passes through inverter [$inst getName]"
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
  }
}
foreach entry $sinks {
  [lindex $entry 2] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Groups of at most limit items within span um (half perimeter). A group that is too large is cut
# across its longer side, each part taking its share of the groups that the whole will need.
proc split_groups {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $limit && $width + $height <= $span} {
    return [list $items]
  }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_groups [lrange $sorted $first end] $limit $span]]
}

proc mean_position {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0] / [llength $items]}]
    set y [expr {$y + [lindex $item 1] / [llength $items]}]
  }
  return [list $x $y]
}

# A buffer centred at x, y (um) that drives the items' pins. It stays in the core, and a place on
# a macro moves to the macro's nearest edge inside the core. The detailed placer finds the row.
# Returns the buffer's input as an item.
proc add_buffer {name master x y items} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half_width [expr {[$master getWidth] / 2.0 / $dbu}]
  set half_height [expr {[$master getHeight] / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu) + $half_width}]
  set core_right [expr {[$core xMax] / double($dbu) - $half_width}]
  set core_bottom [expr {[$core yMin] / double($dbu) + $half_height}]
  set core_top [expr {[$core yMax] / double($dbu) - $half_height}]
  set x [expr {max($core_left, min($x, $core_right))}]
  set y [expr {max($core_bottom, min($y, $core_top))}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] / double($dbu) - $half_width}]
    set right [expr {[$box xMax] / double($dbu) + $half_width}]
    set bottom [expr {[$box yMin] / double($dbu) - $half_height}]
    set top [expr {[$box yMax] / double($dbu) + $half_height}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves {}
    foreach {distance to_x to_y} [list [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
        [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top] {
      if {$to_x >= $core_left && $to_x <= $core_right && $to_y >= $core_bottom && $to_y <= $core_top} {
        lappend moves [list $distance $to_x $to_y]
      }
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set left [expr {round(($x - $half_width) * $dbu)}]
  set bottom [expr {round(($y - $half_height) * $dbu)}]

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  foreach item $items {
    [lindex $item 2] connect $output
  }
  return [list [expr {$left / double($dbu) + $half_width}] [expr {$bottom / double($dbu) + $half_height}] [$inst findITerm A]]
}

set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set smallest [$db findMaster [lindex $sizes 0]]

# Regions hold at most 24 sinks, because the router strings a dense net's SE pins together on the
# lower layers. In run top_strip, nets of up to 22 SE pins routed within 1.3 times their estimate.
set regions {}
set index 0
foreach group [split_groups $sinks 24 40.0] {
  lappend regions [add_buffer scan_enable_region_$index $smallest {*}[mean_position $group] $group]
  incr index
}

# branches of at most eight regions
set branches {}
set index 0
foreach group [split_groups $regions 8 100.0] {
  lappend branches [add_buffer scan_enable_branch_$index $smallest {*}[mean_position $group] $group]
  incr index
}

# The trunk runs east and west from under the port buffer, a buffer every 80 um at the branches'
# mean height. Each branch hangs on the trunk buffer nearest to it, and each trunk buffer also
# drives the next one outwards.
set pitch 80.0
set trunk_y [lindex [mean_position $branches] 1]
set taps {}
foreach branch $branches {
  dict lappend taps [expr {round(([lindex $branch 0] - $port_x) / $pitch)}] $branch
}
set trunk {}
set arms {}
foreach side {west east} {
  set step [expr {$side eq "west" ? -1 : 1}]
  set outer {}
  set end [expr {$step * [tcl::mathfunc::max 0 {*}[lmap key [dict keys $taps] {expr {$step * $key}}]]}]
  for {set key $end} {$key != 0} {incr key [expr {-$step}]} {
    set items $outer
    if {[dict exists $taps $key]} {
      lappend items {*}[dict get $taps $key]
    }
    set outer [list [add_buffer scan_enable_trunk_${side}_[expr {abs($key)}] $smallest \
      [expr {$port_x + $key * $pitch}] $trunk_y $items]]
    lappend trunk {*}$outer
  }
  lappend arms {*}$outer
}
if {[dict exists $taps 0]} {
  lappend arms {*}[dict get $taps 0]
}
set head [add_buffer scan_enable_trunk_centre $smallest $port_x $trunk_y $arms]
lappend trunk $head
[lindex $head 2] connect $root_net
$port_buffer swapMaster $smallest

# Each level, from the regions up, takes for every buffer the smallest size that holds the pins
# that it drives to 120 ps at both corners on placement parasitics, so that the routed tree stays
# under 0.25 ns. Resizing a buffer drops the parasitics of its nets, so every round estimates
# them again.
proc worst_load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_level {buffers sizes target} {
  set db [ord::get_db]
  set changed 1
  while {$changed} {
    estimate_parasitics -placement
    set changed 0
    foreach inst $buffers {
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size < [llength $sizes] - 1 && [worst_load_slew $inst] > $target} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        set changed 1
      }
    }
  }
}

set slew_target 120.0
set levels {}
foreach items [list $regions $branches $trunk] {
  lappend levels [lmap item $items {[lindex $item 2] getInst}]
}
lappend levels [list $port_buffer]
foreach buffers $levels {
  size_level $buffers $sizes $slew_target
}
estimate_parasitics -placement
global_connect

# The nets must be dont_touch as well as the buffers: with the buffers alone, repair_design
# still tries to buffer a tree net and stops the flow (RSZ-3006). Note that odb then refuses to
# connect a new pin to a tree net (ODB-0373), so a flop that an ECO adds joins its region net
# only after the net's mark is cleared, and the mark is set again after.
set buffers [concat {*}$levels]
set nets [list [$port_net getName]]
set worst 0.0
set masters {}
foreach inst $buffers {
  lappend nets [[[$inst findITerm Y] getNet] getName]
  set worst [expr {max($worst, [worst_load_slew $inst])}]
  dict incr masters [[$inst getMaster] getName]
}
set_dont_touch [get_cells [lmap inst $buffers {$inst getName}]]
set_dont_touch [get_nets $nets]

utl::info FLW 977 "scan_en: [llength $sinks] sinks, [llength $regions] regions, [llength $branches] branches, [llength $trunk] trunk buffers, [llength $buffers] buffers in all ($masters) in place of [llength $old_buffers], worst slew [format %.1f $worst] ps"
if {$worst > $slew_target} {
  utl::warn FLW 978 "scan_en tree over its slew target of $slew_target ps"
}
