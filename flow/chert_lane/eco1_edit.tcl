# Revision eco1 replaces the merge select of each write queue. The patch names, for each instance,
# the base cells to remove, the base cell pins that carry each of its port bits, and the revision's
# mapped cells (its u_age flattened in), which take the base names of the instance.
source $::env(ECO_EDIT_PATCH)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc escaped {name} {
  regsub -all {([][])} $name {\\\1}
}

# The database keeps the base's module hierarchy, and a session that reads it finds a SPEF name
# level by level, so a flattened u_age level in a new name left its cells and nets without
# parasitics in the stage's rounds. Such a level joins the leaf name with a dot.
proc local_name {name} {
  escaped [string map {/ .} $name]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)\w*_ASAP7} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV\w*_ASAP7} [[$inst getMaster] getName]
}

# nets from a net up through the buffers that drive it
proc buffer_chain {net} {
  set chain [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $chain
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
}

# The base cells may read one port bit on several nets, where repair split its load with buffers.
# The new cells take the nearest net that all of them come from.
proc common_net {nets} {
  set chains {}
  foreach net $nets {
    lappend chains [buffer_chain $net]
  }
  foreach net [lindex $chains 0] {
    set shared 1
    foreach chain [lrange $chains 1 end] {
      if {$net ni $chain} {
        set shared 0
      }
    }
    if {$shared} {
      return $net
    }
  }
  return NULL
}

proc signal_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set added 0
set removed 0
set new_cells [dict create]
set bank_of [dict create]
set base_center [dict create]
set touched {}

foreach path [dict keys $eco_patch] {
  set prefix "[escaped $path]/"
  set parent [escaped [string range $path 0 [string last / $path]]]

  set base [dict create]
  foreach name [dict get $eco_patch $path base_cells] {
    set inst [$block findInst $prefix$name]
    if {$inst eq "NULL"} {
      error "eco1: no base cell $prefix$name"
    }
    dict set base $name $inst
  }

  # port bits on the base's routed nets
  set port_nets [dict create]
  foreach {bit kind data} [dict get $eco_patch $path inputs] {
    if {$kind eq "base"} {
      set nets {}
      foreach reference $data {
        lassign $reference name pin
        set net [[[dict get $base $name] findITerm $pin] getNet]
        if {$net ne "NULL" && $net ni $nets} {
          lappend nets $net
        }
      }
      set net [common_net $nets]
      if {$net eq "NULL"} {
        error "eco1: $path $bit has no common net among [llength $nets]"
      }
      dict set port_nets $bit $net
      continue
    }

    # a new input from a register of the parent, inverted once where the revision inverts it
    lassign $data register pin inversions inverter
    set flop [$block findInst $parent[escaped $register]]
    if {$flop eq "NULL"} {
      error "eco1: no register $parent$register"
    }
    set net [[$flop findITerm $pin] getNet]
    if {$inversions % 2} {
      set name $parent[escaped [regsub {\[} $bit {_inverter[}]]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] $name]
      set output [odb::dbNet_create $block $parent[escaped [regsub {\[} $bit {_inverted[}]]]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      dict set new_cells [$inst getName] $inst
      dict set bank_of [$inst getName] $path
      incr added
      set net $output
    }
    dict set port_nets $bit $net
  }
  foreach {bit kind data} [dict get $eco_patch $path outputs] {
    lassign [lindex $data 0] name pin
    set net [[[dict get $base $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco1: $path $bit is not connected in the base"
    }
    dict set port_nets $bit $net
  }

  # base cells out
  set base_centers {}
  dict for {name inst} $base {
    lappend base_centers [center $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # revision cells in, under the instance's own names
  set nets_created 0
  foreach {name master pins} [dict get $eco_patch $path cells] {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
      error "eco1: no master $master"
    }
    set inst [odb::dbInst_create $block $library_cell $prefix[local_name $name]]
    if {$inst eq "NULL"} {
      error "eco1: $prefix$name already exists"
    }
    foreach {pin bit} $pins {
      if {[string match port:* $bit]} {
        set net [dict get $port_nets [string range $bit 5 end]]
      } else {
        set net_name $prefix[local_name $bit]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
          incr nets_created
        }
      }
      [$inst findITerm $pin] connect $net
    }
    dict set new_cells [$inst getName] $inst
    dict set bank_of [$inst getName] $path
    incr added
  }
  dict set base_center $path [list \
    [expr {[tcl::mathop::+ {*}[lmap point $base_centers {lindex $point 0}]] / [llength $base_centers]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $base_centers {lindex $point 1}]] / [llength $base_centers]}]]
  puts "eco edit $path: [dict size $base] base cells out, [expr {[llength [dict get $eco_patch $path cells]] / 3}] cells and $nets_created nets in"
}

# Buffers and inverters whose loads were all base cells go too, back to the first driver that
# still has a load.
set swept 0
while {[llength $touched]} {
  set name [lindex $touched end]
  set touched [lrange $touched 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [signal_iterms $net]
  set loads 0
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $new_cells [$inst getName]] || !([is_buffer $inst] || [is_inverter $inst])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    incr swept
    if {$input ne "NULL"} {
      lappend touched [$input getName]
    }
  }
  if {![llength [signal_iterms $net]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco edit: $swept buffers and inverters without loads removed"

# Each new cell goes to the mean of its nets' other pins, the pins of unchanged cells fixed,
# which puts it between its drivers and its loads.
set fixed [dict create]
set position [dict create]
dict for {name inst} $new_cells {
  dict set position $name [dict get $base_center [dict get $bank_of $name]]
}
set cell_nets [dict create]
dict for {name inst} $new_cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets [$net getName]
    if {[dict exists $fixed [$net getName]]} {
      continue
    }
    set points {}
    foreach other [signal_iterms $net] {
      if {![dict exists $new_cells [[$other getInst] getName]]} {
        lappend points [center [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict set fixed [$net getName] $points
  }
  dict set cell_nets $name $nets
}
set net_cells [dict create]
dict for {name nets} $cell_nets {
  foreach net $nets {
    dict lappend net_cells $net $name
  }
}
for {set step 0} {$step < 200} {incr step} {
  set next [dict create]
  dict for {name nets} $cell_nets {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
      set points [dict get $fixed $net]
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lappend points [dict get $position $other]
        }
      }
      if {![llength $points]} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
      }
      set x [expr {$x + $net_x / [llength $points]}]
      set y [expr {$y + $net_y / [llength $points]}]
      incr count
    }
    dict set next $name [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [dict get $position $name]}]
  }
  set position $next
}

# Rows cut by the SRAMs stand as segments, each with the count of cells and of routed M2 wires
# over every site, as prefix sums.
proc prefix_sums {counts} {
  set sums [list 0]
  set total 0
  foreach count $counts {
    incr total $count
    lappend sums $total
  }
  return $sums
}

set segments {}
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_count [$row getSiteCount]
  set row_height [[$row getSite] getHeight]
  lappend segments [list $x $y [$row getSpacing] $site_count [$row getOrient]]
}
set segments [lsort -integer -index 1 $segments]
set rows_at [dict create]
for {set index 0} {$index < [llength $segments]} {incr index} {
  dict lappend rows_at [lindex $segments $index 1] $index
}

proc segments_over {y1 y2} {
  global rows_at row_height segments
  set found {}
  set first [lindex $segments 0 1]
  set row [expr {max(0, ($y1 - $first) / $row_height)}]
  for {set y [expr {$first + $row * $row_height}]} {$y < $y2} {incr y $row_height} {
    if {$y + $row_height > $y1 && [dict exists $rows_at $y]} {
      lappend found {*}[dict get $rows_at $y]
    }
  }
  return $found
}

proc add_span {name index x1 x2 weight} {
  global segments
  upvar $name counts
  lassign [lindex $segments $index] origin - pitch site_count
  set first [expr {max(0, ($x1 - $origin) / $pitch)}]
  set last [expr {min($site_count, ($x2 - $origin + $pitch - 1) / $pitch)}]
  for {set site $first} {$site < $last} {incr site} {
    lset counts($index) $site [expr {[lindex $counts($index) $site] + $weight}]
  }
}

# The stage keeps the routed wires of the database aside during the edits.
set wires {}
if {[info exists ::set_aside]} {
  set wires [dict values $::set_aside]
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wires [$net getWire]
    }
  }
}

for {set index 0} {$index < [llength $segments]} {incr index} {
  set count [lindex $segments $index 3]
  set used($index) [lrepeat $count 0]
  set wired($index) [lrepeat $count 0]
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach index [segments_over [$box yMin] [$box yMax]] {
    add_span used $index [$box xMin] [$box xMax] 1
  }
}
set m2 [$tech findLayer M2]
foreach wire $wires {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set started 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set started 0
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      if {$started && [$decoder getLayer] eq $m2 && $y == $last_y} {
        foreach index [segments_over $y [expr {$y + 1}]] {
          add_span wired $index [expr {min($x, $last_x)}] [expr {max($x, $last_x)}] 1
        }
      }
      lassign [list $x $y 1] last_x last_y started
    }
  }
  rename $decoder ""
}
for {set index 0} {$index < [llength $segments]} {incr index} {
  set used_sums($index) [prefix_sums $used($index)]
  set wired_sums($index) [prefix_sums $wired($index)]
}

# Each cell takes the free run of sites nearest its point, where the routed M2 wires over the run
# cost as much as this distance in um for each track that they take. The detailed route keeps the
# other nets' wires, so a pin under them may find no access.
set wire_cost 8.0
set displacement 0.0
set covered 0

proc best_sites {x y master search_rows search_sites} {
  global segments rows_at row_height used_sums wired_sums wire_cost dbu
  set width [$master getWidth]
  set best {}
  set best_cost 1e30
  set first_y [lindex $segments 0 1]
  set center_row [expr {round(($y - [$master getHeight] / 2.0 - $first_y) / $row_height)}]
  for {set step 0} {$step <= 2 * $search_rows} {incr step} {
    set row [expr {$center_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set row_y [expr {$first_y + $row * $row_height}]
    set dy [expr {abs($row_y + $row_height / 2.0 - $y) / $dbu}]
    if {![dict exists $rows_at $row_y] || $dy >= $best_cost} {
      continue
    }
    foreach index [dict get $rows_at $row_y] {
      lassign [lindex $segments $index] origin - pitch site_count
      set sites [expr {($width + $pitch - 1) / $pitch}]
      set target [expr {round(($x - $width / 2.0 - $origin) / $pitch)}]
      set used_row $used_sums($index)
      set wired_row $wired_sums($index)
      for {set site [expr {max(0, $target - $search_sites)}]} \
        {$site <= min($site_count - $sites, $target + $search_sites)} {incr site} {
        if {[lindex $used_row [expr {$site + $sites}]] != [lindex $used_row $site]} {
          continue
        }
        set tracks [expr {double([lindex $wired_row [expr {$site + $sites}]] - [lindex $wired_row $site]) / $sites}]
        set cost [expr {$dy + abs($origin + ($site + $sites / 2.0) * $pitch - $x) / $dbu + $wire_cost * $tracks}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $site $sites $tracks]
        }
      }
    }
  }
  return $best
}

dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  set best {}
  for {set scale 1} {![llength $best] && $scale <= 8} {set scale [expr {$scale * 2}]} {
    set best [best_sites $x $y $master [expr {12 * $scale}] [expr {200 * $scale}]]
  }
  if {![llength $best]} {
    error "eco1: no free sites for $name"
  }
  lassign $best index site sites tracks
  lassign [lindex $segments $index] origin row_y pitch - orient
  $inst setOrient $orient
  $inst setLocation [expr {$origin + $site * $pitch}] $row_y
  $inst setPlacementStatus PLACED
  for {set offset 0} {$offset < $sites} {incr offset} {
    lset used($index) [expr {$site + $offset}] 1
  }
  set used_sums($index) [prefix_sums $used($index)]
  set displacement [expr {$displacement + abs($origin + $site * $pitch + [$master getWidth] / 2.0 - $x) / $dbu \
    + abs($row_y + $row_height / 2.0 - $y) / $dbu}]
  if {$tracks > 0} {
    incr covered
  }
}
puts [format "eco edit: cells placed %.1f um from their points on average, %d under routed M2 wires" \
  [expr {$displacement / [dict size $new_cells]}] $covered]

global_connect
set ::eco_edits [expr {$added + $removed}]
puts "eco edit: $added cells added, $removed removed"
