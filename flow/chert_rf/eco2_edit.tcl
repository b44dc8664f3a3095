# Revision eco2 on the routed top: the range check of the intake and STATUS bit 5. The frozen
# design's objects are found by their names in the synthesized netlist, past the buffers that
# repair added. The edit runs in a procedure, since the stage's script goes on with variables of
# its own.

# The database escapes the brackets of synthesized names.
proc eco2_escaped {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc eco2_instance {name} {
  set inst [[ord::get_db_block] findInst [eco2_escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "eco2: no instance $name"
  }
  return $inst
}

proc eco2_named_net {name} {
  set net [[ord::get_db_block] findNet [eco2_escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 981 "eco2: no net $name"
  }
  return $net
}

proc eco2_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 982 "eco2: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco2_register_output {name} {
  return [eco2_pin_net [eco2_instance "u_intake/$name\$_DFF_P_"] QN]
}

proc eco2_master {inst} {
  return [[$inst getMaster] getName]
}

# the cell that drives a net, past repair and hold buffers
proc eco2_logic_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 983 "eco2: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [eco2_master $inst]]} {
      return $inst
    }
    set net [eco2_pin_net $inst A]
  }
}

proc eco2_expect {inst pattern what} {
  if {![string match $pattern [eco2_master $inst]]} {
    utl::error FLW 984 "eco2: [$inst getName] ([eco2_master $inst]) is not the $what"
  }
}

# A new cell in the intake, connected by pin, LVT unless a flavour is given. A connection is a net
# of the database or the name of a new net in the intake. A cell may not share its name with a
# net, which the netlist written from the database could not declare.
proc eco2_cell {master name connections {flavour L}} {
  set block [ord::get_db_block]
  set library_cell [[ord::get_db] findMaster ${master}_ASAP7_75t_$flavour]
  if {$library_cell eq "NULL"} {
    utl::error FLW 985 "eco2: no cell $master"
  }
  set inst_name u_intake/[eco2_escaped $name]
  if {[$block findNet $inst_name] ne "NULL"} {
    utl::error FLW 992 "eco2: $inst_name is the name of a net"
  }
  set inst [odb::dbInst_create $block $library_cell $inst_name]
  foreach {pin net} $connections {
    if {![string match *_odb__dbNet $net]} {
      set net_name u_intake/$net
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        if {[$block findInst $net_name] ne "NULL"} {
          utl::error FLW 992 "eco2: $net_name is the name of a cell"
        }
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco2_added $inst
  return $inst
}

# Points on a 1 um grid, within a window of the given cells, whose square of the given half width
# holds no cell.
proc eco2_clear_points {cells window clearance} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x / $micron - $window)}]
    set y_min [expr {min($y_min, $y / $micron - $window)}]
    set x_max [expr {max($x_max, $x / $micron + $window)}]
    set y_max [expr {max($y_max, $y / $micron + $window)}]
  }
  set core [$block getCoreArea]
  set x_min [expr {max(int($x_min), [$core xMin] / $micron)}]
  set y_min [expr {max(int($y_min), [$core yMin] / $micron)}]
  set x_max [expr {min(int($x_max), [$core xMax] / $micron - 1)}]
  set y_max [expr {min(int($y_max), [$core yMax] / $micron - 1)}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || $inst in $::eco2_added} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / $micron < $x_min || [$box xMin] / $micron > $x_max ||
        [$box yMax] / $micron < $y_min || [$box yMin] / $micron > $y_max} {
      continue
    }
    for {set i [expr {[$box xMin] / $micron}]} {$i <= [$box xMax] / $micron} {incr i} {
      for {set j [expr {[$box yMin] / $micron}]} {$j <= [$box yMax] / $micron} {incr j} {
        dict set taken $i,$j 1
      }
    }
  }
  set points {}
  for {set i [expr {$x_min + $clearance}]} {$i <= $x_max - $clearance} {incr i} {
    for {set j [expr {$y_min + $clearance}]} {$j <= $y_max - $clearance} {incr j} {
      set free 1
      for {set a [expr {$i - $clearance}]} {$free && $a <= $i + $clearance} {incr a} {
        for {set b [expr {$j - $clearance}]} {$b <= $j + $clearance} {incr b} {
          if {[dict exists $taken $a,$b]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        lappend points [list [expr {$i * $micron}] [expr {$j * $micron}]]
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 991 "eco2: no room with $clearance um clearance within $window um of the STATUS flops"
  }
  return $points
}

proc eco2_nearest {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $point
    }
  }
  return $found
}

proc eco2_edit {} {
  set ::eco2_added {}

  # group limit, the intake registers and operation_accept
  for {set bit 0} {$bit < 8} {incr bit} {
    set limit($bit) [eco2_named_net "group_limit\[$bit\]"]
    if {![string match u_group_table/* [[eco2_logic_driver $limit($bit)] getName]]} {
      utl::error FLW 986 "eco2: [$limit($bit) getName] is not driven by the group table"
    }
  }
  for {set source 0} {$source < 3} {incr source} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set index_n($source,$bit) [eco2_register_output "intake_src_index\[[expr {9 * $source + $bit}]\]"]
    }
    set const_n($source) [eco2_register_output "intake_src_const\[$source\]"]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set index_n(3,$bit) [eco2_register_output "intake_dst_index\[$bit\]"]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set mask_n($bit) [eco2_register_output "intake_dst_mask\[$bit\]"]
  }
  set accept [eco2_named_net operation_accept]
  if {![string match u_intake/* [[eco2_logic_driver $accept] getName]]} {
    utl::error FLW 986 "eco2: operation_accept is not driven by the intake"
  }

  # The other STATUS bits are updated as reset & event | keep & bit, where keep is reset and no
  # STATUS read, and the read's address decode feeds keep.
  set status4 [eco2_instance {u_intake/status[4]$_SDFF_PN0_}]
  set update [eco2_logic_driver [eco2_pin_net $status4 D]]
  eco2_expect $update AO22* "update of STATUS bit 4"
  set status4_true [eco2_logic_driver [eco2_pin_net $update B2]]
  eco2_expect $status4_true INV* "inverter of STATUS bit 4"
  if {[eco2_pin_net $status4_true A] ne [eco2_pin_net $status4 QN]} {
    utl::error FLW 987 "eco2: [$update getName] B2 is not STATUS bit 4"
  }
  set reset [eco2_pin_net $update A1]
  set keep [eco2_pin_net $update B1]
  set keep_gate [eco2_logic_driver $keep]
  eco2_expect $keep_gate OA21* "keep term of the STATUS bits"
  set address_decode [eco2_logic_driver [eco2_pin_net $keep_gate A1]]
  eco2_expect $address_decode NAND2* "address decode of STATUS"
  set address_high_zero [eco2_pin_net $address_decode A]
  set address_low_zero [eco2_pin_net $address_decode B]

  # read data bit 5: group base bit 5 for GROUP, and from now on STATUS bit 5 for STATUS
  set response5 [eco2_instance {u_intake/response_data[5]$_SDFF_PN0_}]
  set read5 [eco2_logic_driver [eco2_pin_net $response5 D]]
  eco2_expect $read5 AND2* "read data bit 5"
  set group_base5 [eco2_pin_net $read5 A]
  if {[$group_base5 getName] ne [eco2_escaped {group_base[5]}]} {
    utl::error FLW 987 "eco2: [$read5 getName] A is [$group_base5 getName], not group_base\[5\]"
  }
  set read5_net [eco2_pin_net $read5 Y]

  # the leaf that clocks most of the other STATUS bits, a clock buffer's and not a gate's
  set leaves [dict create]
  for {set bit 0} {$bit < 5} {incr bit} {
    set flop [eco2_instance "u_intake/status\[$bit\]\$_SDFF_PN0_"]
    dict lappend leaves [eco2_pin_net $flop CLK] $flop
  }
  set leaf ""
  dict for {net flops} $leaves {
    if {$leaf eq "" || [llength $flops] > [llength [dict get $leaves $leaf]]} {
      set leaf $net
    }
  }
  eco2_expect [[$leaf getFirstOutput] getInst] BUF* "clock leaf buffer of the STATUS bits"
  set neighbours [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $leaves $leaf]]

  # Range check: an index is within the limit when limit + ~index + 1 carries out of bit 7. The
  # registers give ~index, so each compare is an OR and seven majority gates. The limit comes late
  # from the group table's lookup, so the carry chains are SLVT.
  foreach index {0 1 2 3} {
    set name [expr {$index < 3 ? "range_source$index" : "range_destination"}]
    eco2_cell OR2x2 ${name}_bit0 [list A $limit(0) B $index_n($index,0) Y ${name}_carry1] SL
    for {set bit 1} {$bit < 8} {incr bit} {
      eco2_cell MAJx2 ${name}_bit$bit [list A $limit($bit) B $index_n($index,$bit) C ${name}_carry$bit \
        Y ${name}_carry[expr {$bit + 1}]] SL
    }
  }

  # A source counts unless it is a constant, the destination unless its mask is zero.
  for {set source 0} {$source < 3} {incr source} {
    eco2_cell INVx1 range_source${source}_invert [list A range_source${source}_carry8 Y range_source${source}_above]
  }
  eco2_cell AND4x1 range_mask_check [list A $mask_n(0) B $mask_n(1) C $mask_n(2) D $mask_n(3) Y range_mask_zero]
  eco2_cell NOR2x1 range_destination_check [list A range_destination_carry8 B range_mask_zero \
    Y range_destination_above]
  eco2_cell AOI22x1 range_sources_check [list A1 range_source0_above A2 $const_n(0) \
    B1 range_source1_above B2 $const_n(1) Y range_sources_within]
  eco2_cell AOI21x1 range_others_check [list A1 range_source2_above A2 $const_n(2) \
    B range_destination_above Y range_others_within]
  eco2_cell NAND2x1 range_check [list A range_sources_within B range_others_within Y range_above]

  # STATUS bit 5, updated as the other bits are and on their leaf
  eco2_cell AO32x1 status5_update [list A1 $reset A2 $accept A3 range_above B1 $keep B2 status5 Y status5_next]
  set flop [eco2_cell SDFHx1 {status[5]$_SDFF_PN0_} [list CLK $leaf D status5_next QN status5_n]]
  eco2_cell INVx1 status5_true [list A status5_n Y status5]

  # read data bit 5: a gate behind the old one adds STATUS bit 5, so no routed cell is removed
  [$read5 findITerm Y] disconnect
  eco2_cell AO31x2 read5_status [list A1 $address_high_zero A2 $address_low_zero A3 status5 \
    B read5_group Y $read5_net]
  [$read5 findITerm Y] connect [eco2_named_net u_intake/read5_group]

  # Scan: the new flop follows the first STATUS flop of its leaf in that flop's chain. The hop's
  # hold buffers, if any, stay in front of the new flop.
  set previous [lindex $neighbours 0]
  set successor ""
  set frontier [list [eco2_pin_net $previous QN]]
  while {$successor eq "" && [llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [eco2_master $inst]]} {
        set successor $inst
        set successor_net $net
        break
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [eco2_master $inst]]} {
        lappend frontier [eco2_pin_net $inst Y]
      }
    }
  }
  if {$successor eq ""} {
    utl::error FLW 988 "eco2: no scan successor of [$previous getName]"
  }
  [$successor findITerm SI] disconnect
  [$flop findITerm SI] connect $successor_net
  [$successor findITerm SI] connect [eco2_pin_net $flop QN]

  # The scan enable tree's region nets are dont_touch, so the flag is lifted for the one connection.
  set scan_enable [eco2_pin_net $previous SE]
  set held [$scan_enable isDoNotTouch]
  $scan_enable setDoNotTouch 0
  [$flop findITerm SE] connect $scan_enable
  $scan_enable setDoNotTouch $held

  # chain order for the scan shift simulation, the new flop after its predecessor
  set file [open $::env(ECO2_SCAN_CHAINS)]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set at [lsearch -exact -index 2 [lmap line $lines {split $line "\t"}] [$previous getName]]
  set next [lindex [split [lindex $lines [expr {$at + 1}]] "\t"] 2]
  if {$at < 1 || $next ne [$successor getName]} {
    utl::error FLW 989 "eco2: $::env(ECO2_SCAN_CHAINS) does not have [$successor getName] after [$previous getName]"
  }
  set scan_chain [lindex [split [lindex $lines $at] "\t"] 0]
  set lines [linsert $lines [expr {$at + 1}] "$scan_chain\t0\t[$flop getName]"]
  set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $file [lindex $lines 0]
  set position 0
  set last ""
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] chain - name
    if {$chain ne $last} {
      set position 0
      set last $chain
    }
    puts $file "$chain\t$position\t$name"
    incr position
  }
  close $file

  # Placement: the flop at the mean of its leaf's STATUS flops, every other new cell at the mean of
  # the cells that it connects (wide nets such as the reset aside), in two passes. A free site among
  # the routed cells lies under their M2 wires, which the stage's route holds and cannot move, so
  # each new cell then takes the nearest free point of a 1 um grid with no old cell within 3 um. The
  # fill and decap are removed by then, and the decap rows beside the intake give that room.
  set x 0
  set y 0
  foreach neighbour $neighbours {
    lassign [$neighbour getLocation] neighbour_x neighbour_y
    incr x $neighbour_x
    incr y $neighbour_y
  }
  $flop setLocation [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]
  $flop setPlacementStatus PLACED
  set placed [list $flop]
  foreach pass {1 2} {
    foreach inst $::eco2_added {
      if {$inst eq $flop} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 10} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ($other_inst in $::eco2_added && $other_inst ni $placed)} {
            continue
          }
          lassign [$other_inst getLocation] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
      if {!$count} {
        continue
      }
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      if {$inst ni $placed} {
        lappend placed $inst
      }
    }
  }

  set clear [eco2_clear_points $neighbours 60 3]
  foreach inst $::eco2_added {
    lassign [$inst getLocation] x y
    set point [eco2_nearest $clear $x $y]
    $inst setLocation {*}$point
    set clear [lsearch -all -inline -not -exact $clear $point]
  }
  if {[llength $placed] != [llength $::eco2_added]} {
    utl::error FLW 990 "eco2: [expr {[llength $::eco2_added] - [llength $placed]}] new cells without a location"
  }

  set ::eco_edits [llength $::eco2_added]
  utl::info FLW 979 "eco2: [llength $::eco2_added] cells added; [$flop getName] on [$leaf getName],\
after [$previous getName] in scan chain $scan_chain"
}

eco2_edit
