source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set start_time [clock seconds]

# Each round runs in a session of its own, because the router's and the incremental global
# route's state from one route spoils the next. The first round must reproduce sign-off's slack
# on the same database.
set round $::env(ECO_ROUND)
set hold_waits [expr {$round == 1 && $::env(ECO_ROUNDS) > 1}]
if {$round == 1} {
  set report_file $::env(ECO_SIGNOFF_REPORT)
  if {![file readable $report_file]} {
    error "no sign-off report of the input database: $report_file"
  }
  set file [open $report_file]
  set report [read $file]
  close $file
  set digest [lindex [exec sha256sum $::env(ECO_INPUT_ODB)] 0]
  if {[string first "\"$digest\"" $report] < 0} {
    error "the sign-off report $report_file is of another database than $::env(ECO_INPUT_ODB)"
  }
}

# corners as sign-off names them
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
set slow [lindex $corners 0]
set mode $::env(ECO_MODE)

read_db $::env(ECO_INPUT_ODB)
# level hook before timing
if {[info exists ::env(ECO_HOOK_TCL)] && $::env(ECO_HOOK_TCL) ne ""} {
  source $::env(ECO_HOOK_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
source $::env(SET_RC_TCL)

# extraction in a separate session
proc extract_to {odb spef} {
  set script $::env(RESULTS_DIR)/6_eco_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/6_eco_extract.log
  file delete $script
}

# a folder of CORNER.spef as sign-off writes them, or one file for every corner
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    set file $spef
    if {[file isdirectory $spef]} {
      set file $spef/$corner.spef
    }
    if {![file readable $file]} {
      error "no parasitics for corner $corner: $file"
    }
    read_spef -corner $corner $file
  }
}

# The incremental update after swapMaster can misread the setup slack at SRAM inputs after a
# swap and its undo, so every figure that decides a change comes from a full update.
proc retime {} {
  sta::arrivals_invalid
}

proc worst {corner} {
  return [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

proc report_slack {label} {
  global corners
  retime
  foreach corner $corners {
    lassign [worst $corner] setup hold
    puts [format "eco %-9s %-3s setup %7.1f ps, total %9.1f ps   hold %7.1f ps, total %9.1f ps" $label $corner \
      $setup [sta::total_negative_slack -max -scene $corner] $hold [sta::total_negative_slack -min -scene $corner]]
  }
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [sta::redirect_string_end]
}

# Constraints are read in sign-off's order. The parasitics come first because the SDC measures
# the mean clock arrival, and again at the end because a port load is timed right only then.
set spef $::env(ECO_SPEF)
read_parasitics $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set here [pwd]
cd $::env(ECO_ROOT)
source $::env(ECO_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# agreement with sign-off
if {$round == 1} {
  set tolerance $::env(ECO_AGREEMENT)
  set disagreements 0
  retime
  foreach corner $corners {
    lassign [worst $corner] setup hold
    foreach {check session} [list setup $setup hold $hold] {
      set key ${check}_slack_${mode}_${corner}_ns
      if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $report -> reference]} {
        error "the sign-off report has no $key"
      }
      set reference [expr {$reference * 1000.0}]
      set difference [expr {$session - $reference}]
      puts [format "eco agreement %-3s %-5s session %7.1f ps, sign-off %7.1f ps, difference %5.1f ps" \
        $corner $check $session $reference $difference]
      if {abs($difference) > $tolerance} {
        incr disagreements
      }
    }
  }
  if {$disagreements} {
    error "$disagreements figures differ from sign-off's by more than $tolerance ps"
  }
}
report_slack "round $round"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set placement_changes $::env(ECO_PLACEMENT)

# master and location of every cell but fill
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}

# pins, footprints and placement of each signal net
# The footprint drops the flavour, since the R, L and SL versions of a cell share their pin
# shapes and a change of flavour keeps the wires.
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# flavours of a cell from slow to fast
set flavours {R L SL}
set dont_use_patterns $::env(DONT_USE_CELLS)
proc flavour_master {inst step} {
  global flavours dont_use_patterns
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch -exact $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return NULL
  }
  set name $stem[lindex $flavours $index]
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $name]
}

# the next drive strength of the same cell and flavour
proc larger_master {inst} {
  global dont_use_patterns
  if {![regexp {^(.*)x(\d+)(?:p(\d+))?(f?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> stem whole fraction - suffix]} {
    return NULL
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  set best NULL
  set best_drive {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.*)x(\d+)(?:p(\d+))?(f?)(_ASAP7_75t_\w+)$} $name -> other_stem other_whole other_fraction - other_suffix]} {
        continue
      }
      if {$other_stem ne $stem || $other_suffix ne $suffix} {
        continue
      }
      set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.$other_fraction")}]
      set usable 1
      foreach pattern $dont_use_patterns {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && $other_drive > $drive && ($best_drive eq "" || $other_drive < $best_drive)} {
        set best $master
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# The database keeps the brackets of generate blocks escaped (gen_bank\[0\]), and timing names
# carry none, so a name is also looked up with its brackets escaped.
proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  return [find_instance [string range $name 0 [expr {$slash - 1}]]]
}

# Path ends lose their paths as soon as a query updates the timing, so their pins are collected
# before any other query.
proc ends {min_max scenes margin} {
  set found {}
  set names {}
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $min_max -scene $scene -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      set pins [[$path_end path] pins]
      set end [[$path_end vertex] pin]
      if {[lindex $pins 0] eq $end} {
        set pins [lreverse $pins]
      }
      set name [get_full_name $end]
      if {$name ni $names} {
        lappend names $name
        lappend found $pins
      }
    }
  }
  return $found
}

proc arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# data path cells only, since registers and the clock tree keep their flavour
proc path_cells {pins} {
  set cells {}
  set previous ""
  foreach pin $pins {
    set inst [pin_instance $pin]
    if {$inst ne "NULL" && $previous ne "" && $inst eq [lindex $previous 0]} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(SDF|DFF|DHL|DLL|ICG|BUFx12)} $master]} {
        lappend cells [list $inst [lindex $previous 1] $pin]
      }
    }
    set previous [list $inst $pin]
  }
  return $cells
}

# Shapes of a routed net: wire segments and patches as {layer x1 y1 x2 y2}, vias as
# {via|techvia name x y}. The decoder gives no patch (RECT) offsets in Tcl, so they are read from
# the raw wire data, where each follows its opcode (14 under the mask 0x1f) as four operands.
proc wire_shapes {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set width 0
  set started 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set width [[$decoder getLayer] getWidth]
        set started 0
      } $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        }
        if {$started && ($x != $last_x || $y != $last_y)} {
          set layer [[$decoder getLayer] getName]
          set half [expr {$width / 2}]
          if {$y == $last_y} {
            set low [expr {$x < $last_x ? $x - $extension : $last_x - $last_extension}]
            set high [expr {$x < $last_x ? $last_x + $last_extension : $x + $extension}]
            lappend shapes [list $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
          } else {
            set low [expr {$y < $last_y ? $y - $extension : $last_y - $last_extension}]
            set high [expr {$y < $last_y ? $last_y + $last_extension : $y + $extension}]
            lappend shapes [list $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
          }
        }
        lassign [list $x $y $extension 1] last_x last_y last_extension started
      } $odb::dbWireDecoder_VIA {
        lappend shapes [list via [[$decoder getVia] getName] $last_x $last_y]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list techvia [[$decoder getTechVia] getName] $last_x $last_y]
      } $odb::dbWireDecoder_RECT {
        lassign [lindex $patches 0] x1 y1 x2 y2
        set patches [lrange $patches 1 end]
        lappend shapes [list [[$decoder getLayer] getName] [expr {$last_x + $x1}] [expr {$last_y + $y1}] \
          [expr {$last_x + $x2}] [expr {$last_y + $y2}]]
      }
  }
  rename $decoder ""
  return $shapes
}

# Sorts a round's markers and returns the number that count. Only shorts and metal spacing
# between two nets count and stay in the report that the next round reads. The rest go to reports
# of their own: markers between wires that no round of this stage routed, metal spacing at a net
# under a non-default rule whose box is at least the layer's own spacing both ways, and the
# router's own rules that the signed-off base breaks too. Such a non-default-rule marker meets the
# kit's rule and misses only the tree's (CTS_NDR_0, twice the layer's spacing). Sign-off's routing
# check holds these nets to the kit's spacing, and the router keeps a new wire clear of a held
# clock wire by the layer's spacing alone.
proc judge_markers {drc_file round routed} {
  global block tech dbu
  set routed_names [dict create]
  foreach name $routed {
    dict set routed_names $name 1
  }
  set file [open $drc_file]
  set text [read $file]
  close $file
  set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*\n?} $text]
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "unread markers in $drc_file"
  }
  set kept {}
  set old {}
  set ndr {}
  set rules {}
  set blocked {}
  foreach marker $markers {
    set marker "[string trimright $marker]\n"
    if {![regexp {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
      $marker - type srcs x1 y1 x2 y2 layer_name]} {
      error "marker not read in $drc_file: $marker"
    }
    set names [lmap {- name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]
    # the route's obstructions at earlier shorts are removed after it, so where the block has no
    # other obstruction a marker against one no longer stands
    if {[string match "*obstruction:*" $srcs] && ![llength [$block getObstructions]]} {
      lappend blocked $marker
      continue
    }
    set ours 0
    set rule 0
    foreach name $names {
      if {[dict exists $routed_names $name]} {
        set ours 1
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        set rule 1
      }
    }
    if {[llength $names] && !$ours} {
      lappend old $marker
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$rule && $type eq "Metal Spacing" && $layer ne "NULL"} {
      set spacing [$layer getSpacing]
      set width [expr {round(($x2 - $x1) * $dbu)}]
      set height [expr {round(($y2 - $y1) * $dbu)}]
      if {min($width, $height) >= $spacing} {
        lappend ndr $marker
        continue
      }
    }
    # router rules that the signed-off base breaks too
    if {![string match "*Short" $type] && ([llength [lsort -unique $names]] < 2 || $type ne "Metal Spacing")} {
      lappend rules $marker
      continue
    }
    lappend kept $marker
  }
  foreach {suffix list} [list drc $kept old $old ndr $ndr rules $rules blocked $blocked] {
    set file [open $::env(REPORTS_DIR)/5_eco_route_${suffix}_$round.rpt w]
    puts -nonewline $file [join $list ""]
    close $file
  }
  utl::info FLW 996 "[llength $markers] markers: [llength $old] between wires that no round routed,\
[llength $ndr] at a net's non-default spacing and at least the layer's own, [llength $rules] of rules that the base breaks too, [llength $blocked] against the route's obstructions, [llength $kept] counted"
  return [llength $kept]
}

# Finds the least crowded place near a new cell that leaves a spot where routing has failed twice,
# since a fixed step can put the cell into another crowded row. The spot is the centre of the
# 2 um window within ECO_MOVE_REACH um (default 4) whose cells, macros and earlier picks cover the
# least of it and which lies at least 2 um from every box of avoid. Of the windows within
# 10 points of the least, the nearest wins, and area outside the rows counts as covered. Returns
# the new origin, which the legalizer snaps, and the window's fill in percent.
proc least_crowded {inst avoid} {
  global block dbu
  set row [lindex [$block getRows] 0]
  set bin [[$row getSite] getHeight]
  set reach [expr {round(([env_var_exists_and_non_empty ECO_MOVE_REACH] ? $::env(ECO_MOVE_REACH) : 4.0) * $dbu)}]
  set span [expr {round(2.0 * $dbu / $bin)}]
  set clear [expr {round(2.0 * $dbu)}]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {$cx - $reach - $span * $bin}]
  set y0 [expr {$cy - $reach - $span * $bin}]
  set count [expr {2 * ($reach / $bin + $span) + 2}]
  set x1 [expr {$x0 + $count * $bin}]
  set y1 [expr {$y0 + $count * $bin}]
  # covered area of each bin, and the part that no row covers
  set covered [dict create]
  set rowed [dict create]
  set shapes {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isFiller]} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} {
      continue
    }
    lappend shapes [list covered [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach claim $::crowd_claims {
    lappend shapes [list covered {*}$claim]
  }
  foreach r [$block getRows] {
    set b [$r getBBox]
    if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} {
      continue
    }
    lappend shapes [list rowed [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach shape $shapes {
    lassign $shape kind sx1 sy1 sx2 sy2
    for {set i [expr {max(0, ($sx1 - $x0) / $bin)}]} {$i < min($count, ($sx2 - $x0 + $bin - 1) / $bin)} {incr i} {
      set bx [expr {$x0 + $i * $bin}]
      set w [expr {min($sx2, $bx + $bin) - max($sx1, $bx)}]
      if {$w <= 0} { continue }
      for {set j [expr {max(0, ($sy1 - $y0) / $bin)}]} {$j < min($count, ($sy2 - $y0 + $bin - 1) / $bin)} {incr j} {
        set by [expr {$y0 + $j * $bin}]
        set h [expr {min($sy2, $by + $bin) - max($sy1, $by)}]
        if {$h <= 0} { continue }
        dict incr $kind [list $i $j] [expr {$w * $h}]
      }
    }
  }
  set area [expr {$bin * $bin}]
  set full [dict create]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      set c [expr {[dict exists $covered [list $i $j]] ? [dict get $covered [list $i $j]] : 0}]
      set r [expr {[dict exists $rowed [list $i $j]] ? [dict get $rowed [list $i $j]] : 0}]
      dict set full [list $i $j] [expr {min(1.0, (double($c) + $area - min($r, $area)) / $area)}]
    }
  }
  set windows {}
  for {set i 0} {$i + $span <= $count} {incr i} {
    for {set j 0} {$j + $span <= $count} {incr j} {
      set wx [expr {$x0 + $i * $bin + $span * $bin / 2}]
      set wy [expr {$y0 + $j * $bin + $span * $bin / 2}]
      if {abs($wx - $cx) > $reach || abs($wy - $cy) > $reach} {
        continue
      }
      set near 0
      foreach a $avoid {
        lassign $a ax1 ay1 ax2 ay2
        set dx [expr {max(0, max($ax1 - $wx, $wx - $ax2))}]
        set dy [expr {max(0, max($ay1 - $wy, $wy - $ay2))}]
        if {hypot($dx, $dy) < $clear} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set sum 0.0
      for {set a 0} {$a < $span} {incr a} {
        for {set b 0} {$b < $span} {incr b} {
          set sum [expr {$sum + [dict get $full [list [expr {$i + $a}] [expr {$j + $b}]]]}]
        }
      }
      lappend windows [list [expr {$sum / ($span * $span)}] [expr {hypot($wx - $cx, $wy - $cy)}] $wx $wy]
    }
  }
  if {![llength $windows]} {
    return {}
  }
  set least [lindex [lsort -real -index 0 $windows] 0 0]
  foreach window [lsort -real -index 1 $windows] {
    if {[lindex $window 0] <= $least + 0.10} {
      set best $window
      break
    }
  }
  lassign $best fill distance wx wy
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set nx [expr {$wx - $width / 2}]
  set ny [expr {$wy - $height / 2}]
  lappend ::crowd_claims [list $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]
  return [list $nx $ny [format %.0f [expr {100 * $fill}]]]
}
set ::crowd_claims {}

# a net's guides as a list, and back
proc saved_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsConnectedToTerm $term
    $restored setIsJumper $jumper
  }
}

# The detailed router rips up and routes again every routed net that it finds. Special nets are
# fixed for it, so each routed net becomes one for the route, with its wiring copied as special
# wires. Its own wire is set aside, since the router deletes the wires of special nets, and its
# guides too, since the router stops on guides of a net that it does not route (DRT-0218). All of
# it goes back after the route. The old access points are deleted first, because the router
# crashes when it writes its own over them.
proc route_changed_nets {route_args} {
  global block tech routed_nets
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} {
      continue
    }
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed_nets [$net getName]
      }
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind a b c d
      switch -- $kind {
        via {
          odb::dbSBox_create $special [$block findVia $a] $b $c NONE
        }
        techvia {
          odb::dbSBox_create $special [$tech findVia $a] $b $c NONE
        }
        default {
          odb::dbSBox_create $special [$tech findLayer $kind] $a $b $c $d NONE
        }
      }
    }
    set guides [saved_guides $net]
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  # the router leaves the guides of the nets it routes changed, and a second route needs them whole
  set routed_guides {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      set guides [saved_guides $net]
      lappend routed_guides [list $net $guides]
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  utl::info FLW 975 "[llength $held] routed nets held, [llength [lsort -unique $routed_nets]] nets to route"

  set failed [catch {detailed_route {*}$route_args} message]

  foreach entry $routed_guides {
    lassign $entry net guides
    $net clearGuides
    restore_guides $net $guides
  }
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
  }
  if {$failed} {
    error $message
  }
}

# From round ECO_HOLD_REGULAR_ROUND on, held nets stay regular with their wires, so that the router
# sees corner spacing and end-of-line keep-out against them. Only their guides are set aside,
# since the router routes no net without guides. It may still rip up a held net in a violation,
# and a held wire whose shapes changed counts as routed again. The router writes every wire back
# in its own encoding, so only the shapes tell. Pin access runs before the guides go.
proc route_changed_nets_regular {route_args} {
  global block routed_nets
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  pin_access
  set held {}
  set routed_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [saved_guides $net]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed_nets [$net getName]
      }
      lappend routed_guides [list $net $guides]
      continue
    }
    $net clearGuides
    lappend held [list $net $guides [lsort [wire_shapes $wire]]]
  }
  utl::info FLW 975 "[llength $held] routed nets held by their wires, [llength [lsort -unique $routed_nets]] nets to route"

  set failed [catch {detailed_route -no_pin_access {*}$route_args} message]

  set changed {}
  foreach entry [concat $routed_guides $held] {
    lassign $entry net guides shapes
    $net clearGuides
    restore_guides $net $guides
    if {$shapes eq ""} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsort [wire_shapes $wire]] ne $shapes} {
      lappend changed [$net getName]
    }
  }
  if {$failed} {
    error $message
  }
  if {[llength $changed]} {
    utl::info FLW 978 "[llength $changed] held wires changed by the route, routed again"
    lappend routed_nets {*}$changed
  }
  return $changed
}

# input of the first round, kept in a file for the later rounds
set round_cells [cell_state $block]
set round_pins [net_pins $block]
set input_record $::env(RESULTS_DIR)/5_4_eco_input.tcl
if {$round == 1} {
  set file [open $input_record w]
  puts $file [list set input_cells $round_cells]
  puts $file [list set rerouted {}]
  close $file
}
source $input_record

if {$placement_changes} {
  remove_fillers
  source $::env(FLOW_COMMON)/ports.tcl
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

# setup: the cells that carry most delay of the failing paths go one flavour faster
set faster {}
for {set step 0} {$step < 60} {incr step} {
  retime
  set failing [ends max $slow $setup_margin]
  if {![llength $failing]} {
    break
  }
  set weight [dict create]
  foreach pins $failing {
    foreach cell [path_cells $pins] {
      lassign $cell inst input output
      set delay [expr {[arrival $output] - [arrival $input]}]
      if {[flavour_master $inst 1] ne "NULL"} {
        if {![dict exists $weight $inst]} {
          dict set weight $inst 0.0
        }
        dict set weight $inst [expr {[dict get $weight $inst] + abs($delay)}]
      }
    }
  }
  if {![dict size $weight]} {
    break
  }
  foreach {inst score} [lrange [lsort -real -decreasing -stride 2 -index 1 $weight] 0 5] {
    $inst swapMaster [flavour_master $inst 1]
    lappend faster [$inst getName]
  }
}
retime
utl::info FLW 966 "setup: [llength $faster] cells one flavour faster, [llength [ends max $slow 0]] endpoints below 0 ps"

# hold: the cells of the short paths go one flavour slower, a step at a time, and each change
# that takes a path below the setup margin is undone
set slower {}
for {set step 0} {$step < 2} {incr step} {
  retime
  set swapped {}
  set names {}
  foreach pins [ends min $corners $hold_margin] {
    foreach cell [path_cells $pins] {
      lassign $cell inst input output
      set name [$inst getName]
      set master [flavour_master $inst -1]
      if {$master eq "NULL" || $name in $faster || $name in $names} {
        continue
      }
      lappend swapped [list $inst [$inst getMaster] $output]
      lappend names $name
      $inst swapMaster $master
    }
  }
  while {[llength $swapped]} {
    retime
    set kept {}
    foreach change $swapped {
      lassign $change inst original output
      if {[get_property $output slack_max] < $setup_margin} {
        $inst swapMaster $original
      } else {
        lappend kept $change
      }
    }
    if {[llength $kept] == [llength $swapped]} {
      break
    }
    set swapped $kept
  }
  foreach change $swapped {
    lappend slower [[lindex $change 0] getName]
  }
}
set slower [lsort -unique $slower]
utl::info FLW 967 "hold: [llength $slower] cells slower by one or two flavours"

# clock: a register on a port path whose clock arrives further than ECO_PORT_SKEW ps from the
# mean at some corner has its leaf driver moved one flavour toward the mean, which keeps the wires
foreach name {ECO_PORT_SKEW ECO_CLOCK_SLEW ECO_CLOCK_SLEW_CORNER ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set skew_leaves {}
if {$::env(ECO_PORT_SKEW) ne ""} {
  set bound [expr {$::env(ECO_PORT_SKEW) * 1e-12}]

  # registers on port paths: ends of paths from the inputs and starts of paths to the outputs
  set port_registers [dict create]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[[$path_end vertex] pin] instance]] 1
  }
  # The start of a path is its start path's pin: with the clock propagated, the path's own pins
  # run back to the clock port. Every start of an output's paths counts, not only the worst.
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 64 \
    -unique_paths_to_endpoint] {
    set start [[[$path_end path] start_path] pin]
    if {![$start is_top_level_port]} {
      dict set port_registers [get_full_name [$start instance]] 1
    }
  }
  utl::info FLW 952 "[dict size $port_registers] registers on port paths"
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure [get_name $clock]] name latencies means
    dict for {pin times} $latencies {
      set step 0
      dict for {corner time} $times {
        set offset [expr {$time - [dict get $means $corner]}]
        if {$offset > $bound} {
          set step 1
        } elseif {$offset < -$bound} {
          set step -1
        }
      }
      if {!$step} {
        continue
      }
      set register [get_full_name [$pin instance]]
      if {![dict exists $port_registers $register]} {
        continue
      }
      set clock_pin [get_full_name $pin]
      set clock_pin [string range $clock_pin [expr {[string last / $clock_pin] + 1}] end]
      set driver [[[find_instance $register] findITerm $clock_pin] getNet]
      set driver [$driver getFirstOutput]
      set leaf [$driver getInst]
      set master [flavour_master $leaf $step]
      if {[lsearch -exact $skew_leaves [$leaf getName]] >= 0} {
        continue
      }
      if {$master eq "NULL"} {
        utl::warn FLW 958 "[get_full_name $pin] is [expr {$step > 0 ? "late" : "early"}] and its leaf [$leaf getName] has no other flavour"
        continue
      }
      $leaf swapMaster $master
      lappend skew_leaves [$leaf getName]
      lappend [expr {$step > 0 ? "faster" : "slower"}] [$leaf getName]
      utl::info FLW 959 "[get_full_name $pin] [expr {$step > 0 ? "late" : "early"}] on a port path: leaf [$leaf getName] to [$master getName]"
    }
  }
}

# clock: register clock pins over ECO_CLOCK_SLEW ps at ECO_CLOCK_SLEW_CORNER, macros apart
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}
set clock_slew_pins [dict create]
if {$::env(ECO_CLOCK_SLEW) ne ""} {
  retime
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [pin_slew $pin $::env(ECO_CLOCK_SLEW_CORNER)]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      set name [get_full_name $pin]
      set slash [string last / $name]
      set iterm [[find_instance [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
      dict lappend clock_slew_pins [[$iterm getNet] getName] $name
      utl::info FLW 957 "$name clock slew [format %.1f $slew] ps"
    }
  }
}

# slew: pins over their limit, port buffers apart
retime
set port_buffers {}
set slew_nets {}
foreach line [split [slew_violations] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set slash [string last / $name]
  set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::warn FLW 973 "$name over the slew limit, not repaired"
    continue
  }
  set net [$iterm getNet]
  utl::info FLW 974 "$name over the slew limit"
  if {[regexp {^(input|output)\d+$} [$inst getName]] && [llength [$net getBTerms]] == 1} {
    lappend port_buffers $inst
  } elseif {$net ni $slew_nets} {
    lappend slew_nets $net
  }
}

# setup: a clock gate is clocked ahead of its registers by its gated branch's insertion delay, so
# the path into its enable has the least time of any, and ICGx1's setup time grows with the
# enable's slew. The resizer buffers no net on extracted wires (RSZ-0075). Where a gate's enable
# fails setup at the slow corner, the cells that drive it alone, and those that drive only them,
# move next to it when they lie further than ECO_GATE_REACH um away. The walk stops at a port
# buffer, a register or a cell with other loads, whose drive then carries the long wire, and a
# port buffer there takes the size ECO_GATE_DRIVER where it is smaller.
if {![info exists ::env(ECO_GATE_REACH)]} {
  set ::env(ECO_GATE_REACH) ""
}
set gate_moves {}
set gate_drivers {}
if {$placement_changes && $::env(ECO_GATE_REACH) ne ""} {
  set reach [expr {$::env(ECO_GATE_REACH) * $dbu}]
  retime
  set gates {}
  foreach pins [ends max $slow $setup_margin] {
    set inst [pin_instance [lindex $pins end]]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] && $inst ni $gates} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    lassign [$gate getLocation] gx gy
    set net [[$gate findITerm ENA] getNet]
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]} {
        continue
      }
      if {[regexp {^input\d+$} [$inst getName]]} {
        if {$inst ni $gate_drivers} {
          lappend gate_drivers $inst
        }
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $gx) + abs($y - $gy) > $reach && [lsearch -exact -index 0 $gate_moves $inst] < 0} {
        lappend gate_moves [list $inst $gate]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
          set source [$input getFirstOutput]
          if {$source ne "NULL" && [regexp {^input\d+$} [[$source getInst] getName]]} {
            if {[$source getInst] ni $gate_drivers} {
              lappend gate_drivers [$source getInst]
            }
          } else {
            lappend queue $input
          }
        }
      }
    }
  }
}

# Setup repair by the resizer, with sizes and buffers only. The clock tree is frozen, so the
# registers, clock gates, macros, clock nets and their drivers are dont_touch while it runs.
proc repair_setup {label} {
  global block slow setup_margin setup_buffers setup_resized
  retime
  set failing [ends max $slow $setup_margin]
  if {![llength $failing]} {
    utl::info FLW 960 "setup $label: no endpoint below $setup_margin ps at $slow, nothing to repair"
    return {}
  }
  set frozen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      lappend frozen $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend frozen $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend frozen [$driver getInst]
      }
    }
  }
  set held {}
  foreach object [lsort -unique $frozen] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  set before [cell_state $block]
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }
  set added 0
  set resized 0
  dict for {name state} [cell_state $block] {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
  }
  incr setup_buffers $added
  incr setup_resized $resized
  retime
  set left [lmap pins [ends max $slow $setup_margin] {get_full_name [lindex $pins end]}]
  utl::info FLW 960 "setup $label: [llength $failing] endpoints below $setup_margin ps at $slow, $added buffers added and $resized cells resized, [llength $left] left below the margin"
  return $left
}

set hold_buffers 0
set delay_cells 0
set setup_buffers 0
set setup_resized 0
set skipped {}
set scan_enable_moves 0
if {!$placement_changes} {
  # slew: drivers one flavour faster
  foreach net $slew_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [flavour_master [$driver getInst] 1]
    if {$master ne "NULL"} {
      [$driver getInst] swapMaster $master
      lappend faster [[$driver getInst] getName]
      utl::info FLW 970 "[$net getName]: driver [[$driver getInst] getName] to [$master getName]"
    }
  }
  utl::info FLW 972 "slew: [llength $port_buffers] port buffers over the limit, which need placement changes"
  if {[dict size $clock_slew_pins]} {
    utl::warn FLW 955 "clock pins of [dict size $clock_slew_pins] nets over the clock slew bound, which need placement changes"
  }
} else {
  # The resizer's trial edits and the incremental global route drop the wires of nets that end up
  # unchanged, so every wire is set aside during the edits, and only unchanged nets get theirs back.
  set set_aside [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      dict set set_aside [$net getName] $wire
    }
  }
  global_route -start_incremental

  # The netlist edits come in the first round, after the incremental global route has started,
  # so that it sees their nets. The edit script places its new cells near their loads and sets
  # ::eco_edits to the number of cells that it added or removed.
  set ::eco_edits 0
  if {$round == 1 && [info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    source $::env(ECO_EDIT_TCL)
    utl::info FLW 953 "netlist edits: $::eco_edits cells"
  }

  # A clock gate's scan-enable pin further than ECO_SCAN_ENABLE_REACH um from its net's driver, as
  # on a gate that the tree builder cloned next to far sinks and joined to the gate's own net, moves
  # to the scan-enable net whose driver lies nearest to it. Sign-off read 337.5 ps at such a pin
  # 175 um from its driver where this session's delay calculation gives the driver's own slew, so
  # the distance decides here. The scan-enable nets are those reached from the port scan_en
  # through buffers that drive other pins.
  set scan_enable_moves 0
  set reach [expr {round(([env_var_exists_and_non_empty ECO_SCAN_ENABLE_REACH] ? $::env(ECO_SCAN_ENABLE_REACH) : 120.0) * $dbu)}]
  set scan_port [$block findBTerm scan_en]
  set scan_leaves [dict create]
  if {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL"} {
    set pending [list [$scan_port getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set driver [$net getFirstOutput]
      if {$sinks && $driver ne "NULL"} {
        dict set scan_leaves [$net getName] [list $net {*}[lrange [$driver getAvgXY] 1 2]]
      }
    }
  }
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set pin [$gate findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $scan_leaves [$net getName]]} {
      continue
    }
    lassign [$pin getAvgXY] - x y
    lassign [dict get $scan_leaves [$net getName]] - driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} {
      continue
    }
    set best NULL
    set best_distance $distance
    dict for {name leaf} $scan_leaves {
      lassign $leaf other other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 922 "[$gate getName]/SE lies [expr {$distance / $dbu}] um from its scan-enable driver, and no other scan-enable net is nearer"
      continue
    }
    set marks [list [$net isDoNotTouch] [$best isDoNotTouch]]
    $net setDoNotTouch 0
    $best setDoNotTouch 0
    $pin disconnect
    $pin connect $best
    $net setDoNotTouch [lindex $marks 0]
    $best setDoNotTouch [lindex $marks 1]
    utl::info FLW 919 "[$gate getName]/SE from [$net getName] ([expr {$distance / $dbu}] um from its driver) to [$best getName] ([expr {$best_distance / $dbu}] um)"
    incr scan_enable_moves
  }

  # last round's router violations
  # A new cell on a violating net moves 20 sites aside and two rows toward the core's middle, since
  # a held wire along its row can block its pins. At a corner-spacing marker, which lies on the
  # route and often far from the pins, the cell stays. The stage's own nets of a violation are
  # routed again, or both nets where it has none. Taking a pin off and putting it back marks a net
  # for the incremental global route, which gives it new guides. Every earlier marker is
  # obstructed for the route, since the router skips corner spacing against held nets and would
  # route the same way again.
  # ECO_RELEASE_NEIGHBOURS suits a revision's patch, whose many nets leave many markers against
  # held wires. Both nets of a violation are routed again, so that each sees the other's corners,
  # a cell moves only off a short, and no marker is obstructed, since obstructions at many markers
  # block pins and add markers.
  set release_neighbours [expr {[env_var_exists_and_non_empty ECO_RELEASE_NEIGHBOURS] && $::env(ECO_RELEASE_NEIGHBOURS)}]
  set forced {}
  set marker_blocks {}
  set previous_violations [file rootname $::env(ECO_INPUT_ODB)].violations
  if {$round > 1 && [file readable $previous_violations]} {
    set file [open $previous_violations]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set site [[lindex [$block getRows] 0] getSpacing]
    set core [$block getCoreArea]
    set corner_pairs {}
    set short_pairs {}
    set short_boxes [dict create]
    set short_layers [dict create]
    set previous_report $::env(REPORTS_DIR)/5_eco_route_drc_[expr {$round - 1}].rpt
    if {[file readable $previous_report]} {
      set file [open $previous_report]
      foreach {- type srcs x1 y1 x2 y2 layer_name} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [read $file]] {
        set pair [lmap {- name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]
        if {$type eq "Corner Spacing"} {
          lappend corner_pairs $pair
        }
        if {[string match "*Short" $type]} {
          lappend short_pairs $pair
          dict lappend short_boxes $pair [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
          dict lappend short_layers $pair [list $layer_name {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
        }
      }
      close $file
    } elseif {$release_neighbours} {
      error "no router report of round [expr {$round - 1}]: $previous_report"
    }
      # With held nets regular, both nets of a short are routed again and neither cell moves, since
      # the router can then move either wire and moved cells can land under held wires. A short
      # against a clock net that no round routes again moves the new cell whose pin lies within
      # 1 um of it.
    set regular_release [expr {$release_neighbours && [env_var_exists_and_non_empty ECO_HOLD_REGULAR_ROUND] && \
      $round >= $::env(ECO_HOLD_REGULAR_ROUND)}]
      # shorts of the round before the last, where a short that comes back marks a spot that
      # routing again has not cleared
    set persistent_boxes {}
    set older_report $::env(REPORTS_DIR)/5_eco_route_drc_[expr {$round - 2}].rpt
    if {$regular_release && $round - 2 >= $::env(ECO_HOLD_REGULAR_ROUND)} {
      if {![file readable $older_report]} {
        error "no router report of round [expr {$round - 2}]: $older_report"
      }
      set file [open $older_report]
      foreach {- type x1 y1 x2 y2} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $file]] {
        if {[string match "*Short" $type]} {
          lappend persistent_boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        }
      }
      close $file
    }
    set reach [expr {round(1.0 * $dbu)}]
    foreach line $lines {
      set stepped 0
      set near_boxes {}
      if {$regular_release} {
        set movable 0
        if {[lrange $line 0 end] in $short_pairs} {
          set supply 0
          foreach name $line {
            set net [$block findNet $name]
            if {$net ne "NULL" && $name ni $rerouted && [$net getSigType] eq "CLOCK"} {
              set movable 1
            }
            if {$net ne "NULL" && [$net isSpecial]} {
              set supply 1
            }
          }
          set near_boxes [dict get $short_boxes [lrange $line 0 end]]
          # A short between two signal nets at a spot where the round before the last also left
          # one moves the new cells there to the least crowded spot nearby.
          if {!$movable && !$supply} {
            foreach near $near_boxes {
              lassign $near x1 y1 x2 y2
              foreach older $persistent_boxes {
                lassign $older ox1 oy1 ox2 oy2
                set dx [expr {max(0, max($ox1 - $x2, $x1 - $ox2))}]
                set dy [expr {max(0, max($oy1 - $y2, $y1 - $oy2))}]
                if {hypot($dx, $dy) <= 2.0 * $dbu} {
                  set movable 1
                }
              }
            }
            if {$movable} {
              utl::info FLW 998 "short of [join $line { and }] where round [expr {$round - 2}] left one too"
            }
          }
          # A short against a supply's via or strap lies on the wire rather than at a pin, and
          # moving cells does not clear it, so the route gets an obstruction there, a pitch wider.
          if {$supply && !$movable} {
            foreach near [dict get $short_layers [lrange $line 0 end]] {
              lassign $near layer_name x1 y1 x2 y2
              set layer [$tech findLayer $layer_name]
              if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
                continue
              }
              set bloat [$layer getPitch]
              lappend marker_blocks [list $layer [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
              utl::info FLW 997 "short of [join $line { and }] on $layer_name obstructed for the route"
            }
            set near_boxes {}
          }
        }
      } elseif {$release_neighbours} {
        set movable [expr {[lrange $line 0 end] in $short_pairs}]
      } else {
        set movable [expr {[lrange $line 0 end] ni $corner_pairs}]
      }
      foreach name [expr {$movable ? $line : {}}] {
        set net [$block findNet $name]
        # a supply's pins are every cell's
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[dict exists $input_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
          }
          if {[llength $near_boxes]} {
            set box [$iterm getBBox]
            set close 0
            foreach near $near_boxes {
              lassign $near x1 y1 x2 y2
              if {[$box xMin] <= $x2 + $reach && [$box xMax] >= $x1 - $reach && \
                  [$box yMin] <= $y2 + $reach && [$box yMax] >= $y1 - $reach} {
                set close 1
              }
            }
            if {!$close} {
              continue
            }
          }
          if {$regular_release} {
            set avoid {}
            foreach near [dict values $short_boxes] {
              lappend avoid {*}$near
            }
            set spot [least_crowded $inst $avoid]
            if {![llength $spot]} {
              utl::warn FLW 999 "[$inst getName]: no spot within reach, left in place"
              continue
            }
            lassign [$inst getLocation] x y
            lassign $spot nx ny fill
            $inst setLocation $nx $ny
            utl::info FLW 951 "[$inst getName] moved ([expr {($nx - $x) / double($dbu)}], [expr {($ny - $y) / double($dbu)}]) um off a router violation, to a 2 um window $fill% covered"
            incr stepped
            continue
          }
          lassign [$inst getLocation] x y
          set step [expr {20 * $site}]
          if {$x + $step + [[$inst getMaster] getWidth] > [$core xMax]} {
            set step [expr {-$step}]
          }
          set rise [expr {2 * [[$inst getMaster] getHeight]}]
          if {2 * $y > [$core yMin] + [$core yMax]} {
            set rise [expr {-$rise}]
          }
          $inst setLocation [expr {$x + $step}] [expr {$y + $rise}]
          utl::info FLW 951 "[$inst getName] moved ([expr {$step / double($dbu)}], [expr {$rise / double($dbu)}]) um off a router violation"
          incr stepped
        }
      }
      set ours {}
      foreach name $line {
        if {$name in $rerouted} {
          lappend ours $name
        }
      }
      if {![llength $ours] || $release_neighbours} {
        set ours $line
      }
      foreach name $ours {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || $name in $forced} {
          continue
        }
        # the clock tree is frozen, its wires included
        if {$name ni $rerouted && [$net getSigType] eq "CLOCK"} {
          continue
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
          $iterm disconnect
          $iterm connect $net
        }
        lappend forced $name
        utl::info FLW 950 "$name in a router violation, routed again"
      }
    }
    set markers {}
    for {set earlier 1} {!$release_neighbours && $earlier < $round} {incr earlier} {
      set previous_markers [file dirname $::env(ECO_OUTPUT_ODB)]/5_4_eco_$earlier.markers
      if {![file readable $previous_markers]} {
        error "no markers of round $earlier: $previous_markers"
      }
      set file [open $previous_markers]
      lappend markers {*}[split [string trim [read $file]] "\n"]
      close $file
    }
    foreach marker [lsort -unique $markers] {
        lassign $marker layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set bloat [$layer getPitch]
        lappend marker_blocks [list $layer [expr {round($x1 * $dbu) - $bloat}] [expr {round($y1 * $dbu) - $bloat}] \
          [expr {round($x2 * $dbu) + $bloat}] [expr {round($y2 * $dbu) + $bloat}]]
    }
    utl::info FLW 947 "[llength $marker_blocks] router violations of this and earlier rounds blocked for the route"
  }

  # clock pins over the slew bound, buffered with the driver's master
  set clock_buffers 0
  dict for {name pins} $clock_slew_pins {
    set net [$block findNet $name]
    set x 0
    set y 0
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [find_instance [string range $pin 0 [expr {$slash - 1}]]]
      lassign [$inst getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {double($x) / [llength $pins] / $dbu}]
    set y [expr {double($y) / [llength $pins] / $dbu}]
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    # A new buffer behind the driver puts a stage into the clock of its pins. Where they include a
    # register on a port path and the driver is a buffer, the new buffer takes the driver's input
    # instead, beside the driver, so that those registers keep their stages and stay near the mean.
    set feed ""
    if {[info exists port_registers] && [string match BUF* [$master getName]]} {
      foreach pin $pins {
        if {[dict exists $port_registers [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
          set feed [[$driver findITerm A] getNet]
          break
        }
      }
    }
    set before [lsort [lmap inst [$block getInsts] {$inst getName}]]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell [$master getName] -location [list $x $y] \
      -buffer_name eco_clock -net_name eco_clock_net
    incr clock_buffers
    if {$feed ne ""} {
      set added {}
      foreach inst [$block getInsts] {
        if {[string match eco_clock* [$inst getName]] && [lsearch -sorted -exact $before [$inst getName]] < 0} {
          lappend added $inst
        }
      }
      if {[llength $added] != 1} {
        utl::error FLW 914 "$name: [llength $added] new clock buffers found, expected one"
      }
      set input [[lindex $added 0] findITerm A]
      $input disconnect
      $input connect $feed
      utl::info FLW 915 "$name: the new buffer [[lindex $added 0] getName] takes [$feed getName] beside [$driver getName], since its pins include port registers"
    }
    utl::info FLW 956 "$name: [llength $pins] clock pins on a new [$master getName] at ([format %.1f $x], [format %.1f $y])"
  }

  # A port buffer whose port wire breaks the slew limit moves next to its port, and an input
  # buffer takes the size ECO_PORT_BUFFER, since it now drives the long wire to its loads.
  foreach inst $port_buffers {
    set input [string match input* [$inst getName]]
    set net [[$inst findITerm [expr {$input ? "A" : "Y"}]] getNet]
    lassign [next_to_port $inst [lindex [$net getBTerms] 0]] x y
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x $y
    set size ""
    if {$input && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)_ASAP7_75t_$flavour]
      if {$master ne "NULL" && [$master getName] ne [[$inst getMaster] getName]} {
        $inst swapMaster $master
        set size ", now [$master getName]"
      }
    }
    utl::info FLW 971 "[$inst getName] moved [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}] um to its port$size"
  }

  # enable cells next to their clock gates, port buffers up to ECO_GATE_DRIVER
  foreach move $gate_moves {
    lassign $move inst gate
    lassign [$inst getLocation] x0 y0
    lassign [$gate getLocation] x y
    $inst setLocation $x $y
    utl::info FLW 978 "[$inst getName] moved [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}] um next to the clock gate [$gate getName]"
  }
  foreach inst $gate_drivers {
    if {[regexp {^(.*)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> - drive flavour] &&
        [regexp {x(\d+)} $::env(ECO_GATE_DRIVER) -> size] && $drive < $size} {
      set master [[ord::get_db] findMaster $::env(ECO_GATE_DRIVER)_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        error "no cell $::env(ECO_GATE_DRIVER)_ASAP7_75t_$flavour for [$inst getName]"
      }
      utl::info FLW 979 "[$inst getName] from [[$inst getMaster] getName] to [$master getName], driving the wire to a clock gate's enable cells"
      $inst swapMaster $master
    }
  }

  # Other nets over the slew limit get the resizer's repair of that net alone. The resizer sees no
  # wire on extracted parasitics, so with ECO_SLEW_ESTIMATE it repairs on placement estimates and
  # the extracted parasitics are read back after it.
  set slew_estimate [expr {[env_var_exists_and_non_empty ECO_SLEW_ESTIMATE] && $::env(ECO_SLEW_ESTIMATE)}]
  if {$slew_estimate && [llength $slew_nets]} {
    estimate_parasitics -placement
  }
  set slew_buffers [llength [$block getInsts]]
  foreach net $slew_nets {
    rsz::repair_net_cmd [sta::find_net [$net getName]] 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  }
  set slew_buffers [expr {[llength [$block getInsts]] - $slew_buffers}]
  if {$slew_estimate && [llength $slew_nets]} {
    read_parasitics $spef
  }

  # Where the estimate finds the nets within the limit and no buffer goes in, each driver goes one
  # flavour faster, or one size larger where it is the fastest already. A driver with neither, such
  # as a scan flop, whose kind the flow keeps out of its own choices, gets an ECO_PORT_BUFFER of its
  # flavour beside it that takes all its loads.
  set slew_drivers 0
  set slew_splits 0
  if {$slew_estimate && [llength $slew_nets] && !$slew_buffers} {
    foreach net $slew_nets {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        error "slew: no driver to change on [$net getName]"
      }
      set master [flavour_master $driver 1]
      if {$master eq "NULL"} {
        set master [larger_master $driver]
      }
      if {$master eq "NULL"} {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> flavour]} {
          error "slew: no faster or larger cell for [$driver getName] ([[$driver getMaster] getName])"
        }
        set buffer $::env(ECO_PORT_BUFFER)_ASAP7_75t_$flavour
        if {[[ord::get_db] findMaster $buffer] eq "NULL"} {
          error "slew: no cell $buffer for [$driver getName]"
        }
        set loads [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"]
        if {![llength $loads] || [llength [$net getBTerms]]} {
          error "slew: no faster or larger cell for [$driver getName] ([[$driver getMaster] getName]), and its net [$net getName] has [llength $loads] cell loads and [llength [$net getBTerms]] ports"
        }
        lassign [$driver getLocation] x y
        insert_buffer -load_pins $loads -buffer_cell $buffer \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_slew -net_name eco_slew_net
        utl::info FLW 918 "slew: [$driver getName] ([[$driver getMaster] getName]) has no faster or larger cell, and a new $buffer beside it takes its [llength $loads] loads"
        incr slew_splits
        continue
      }
      utl::info FLW 977 "slew: [$driver getName] from [[$driver getMaster] getName] to [$master getName]"
      $driver swapMaster $master
      incr slew_drivers
    }
  }
  utl::info FLW 972 "slew: [llength $port_buffers] port buffers next to their ports, [llength $slew_nets] nets repaired with $slew_buffers buffers, $slew_drivers drivers changed and $slew_splits drivers split"

  # setup, then hold
  # Hold repair is the resizer's, then a delay cell in front of each endpoint still short of the
  # margin where setup has room for it at the slow corner. Moved cells have stale wires and new
  # nets have none, so after moves both repairs wait for the next round.
  if {[llength $port_buffers] + [llength $slew_nets] + [dict size $clock_slew_pins] + [llength $gate_moves] + $::eco_edits + $scan_enable_moves && $hold_waits} {
    utl::info FLW 976 "setup and hold repair follow in the next round, on the extracted new wires"
  } else {
    set setup_left {}
    if {$::env(ECO_SETUP_REPAIR)} {
      set setup_left [repair_setup repair]
    }

    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set hold_buffers [rsz::hold_buffer_count]
    for {set step 0} {$step < 3} {incr step} {
      retime
      set short {}
      foreach pins [ends min $corners $hold_margin] {
        set pin [lindex $pins end]
        lappend short [list [get_full_name $pin] [get_property $pin slack_max]]
      }
      set inserted 0
      foreach end $short {
        lassign $end name setup
        if {$setup < $setup_margin + $::env(ECO_HOLD_SETUP_ROOM)} {
          if {$name ni $skipped} {
            lappend skipped $name
          }
          continue
        }
        set load [get_pins -quiet $name]
        if {![llength $load]} {
          set load [get_ports $name]
        }
        insert_buffer -load_pins $load -buffer_cell $::env(ECO_HOLD_BUFFER) \
          -buffer_name eco_hold -net_name eco_hold_net
        incr delay_cells
        incr inserted
      }
      if {!$inserted} {
        break
      }
    }
    utl::info FLW 968 "hold: $delay_cells delay cells ($::env(ECO_HOLD_BUFFER)), [llength $skipped] endpoints without setup room"
    foreach name $skipped {
      utl::warn FLW 969 "$name short of the hold margin without setup room"
    }

      # setup repair again where hold repair took an endpoint below the margin
    if {$::env(ECO_SETUP_REPAIR)} {
      retime
      set taken {}
      foreach pins [ends max $slow $setup_margin] {
        set name [get_full_name [lindex $pins end]]
        if {$name ni $setup_left} {
          lappend taken $name
        }
      }
      if {[llength $taken]} {
        utl::info FLW 963 "hold repair took [llength $taken] endpoints below the setup margin at $slow"
        repair_setup "after hold"
      } else {
        utl::info FLW 963 "hold repair took no endpoint below the setup margin at $slow"
      }
    }
  }
}
report_slack repaired

set rewired {}
set routed_nets {}
set stuck_nets {}
set violations 0
if {$placement_changes} {
    # Only new, resized and moved cells move. Where they find no room, their neighbours within a
    # widening window move too.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]} {
      dict set changed $name [$inst getLocation]
      continue
    }
    lassign [dict get $round_cells $name] master location
    regsub {_(R|L|SL)$} $master {} footprint
    if {$location ne [$inst getLocation] || ![string match ${footprint}_* [[$inst getMaster] getName]]} {
      dict set changed $name [$inst getLocation]
    }
  }
  foreach window {0 2 5 {}} {
    set free [dict create]
    if {$window ne "" && $window > 0} {
      set bin [expr {$window * $dbu}]
      foreach location [dict values $changed] {
        lassign $location x y
        for {set i -1} {$i <= 1} {incr i} {
          for {set j -1} {$j <= 1} {incr j} {
            dict set free [list [expr {$x / $bin + $i}] [expr {$y / $bin + $j}]] 1
          }
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {$window eq "" || [$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$window > 0 && [dict exists $free [list [expr {$x / $bin}] [expr {$y / $bin}]]]} {
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      break
    }
    utl::warn FLW 964 "detailed placement failed with [expr {$window eq "" ? "every cell free" : "a window of $window um"}]"
  }
  if {$failed} {
    error $message
  }
  check_placement

}

# new wiring for every net whose pins changed or moved
if {![info exists forced]} {
  set forced {}
}
dict for {name pins} [net_pins $block] {
  if {[dict exists $round_pins $name] && [dict get $round_pins $name] eq $pins && $name ni $forced} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$placement_changes && [dict exists $set_aside $name]} {
    odb::dbWire_destroy [dict get $set_aside $name]
    dict unset set_aside $name
  }
  lappend rewired $name
}
utl::info FLW 961 "[llength $rewired] nets to be routed again"
if {[llength $rewired] && !$placement_changes} {
  error "a change of flavour changed the pins of [llength $rewired] nets"
}

# flavour swaps keep every wire and need no router
if {$placement_changes} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  dict for {name wire} $set_aside {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      odb::dbWire_destroy $wire
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }

  # detailed route with the flow's settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A violation that outlasts a few iterations is between held wires, and only a second route with
  # its neighbours free clears it.
  if {$::env(ECO_ROUTE_ITERATIONS) ne ""} {
    set ::env(DETAILED_ROUTE_END_ITERATION) $::env(ECO_ROUTE_ITERATIONS)
  }
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  # an empty report, so that a round that routes nothing reads no earlier start's report and
  # leaves one for the rounds after it
  close [open $::env(REPORTS_DIR)/5_eco_route_drc_$round.rpt w]
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc_$round.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log] $route_args]

  # A pin that lost its access point (DRT-1231) can stop the router on a net that the repair did
  # not touch, so that net's wiring goes too and the route runs again.
  # With held nets regular, such a net stops the router late in its first iteration. The nets that
  # stopped an earlier route of this stage, and those that a level names in ECO_STUCK_NETS from an
  # earlier run on the same database, lose their wiring up front when the round routes other nets.
  # They are not routed alone, since that costs as long as any route.
  set hold_regular [expr {[env_var_exists_and_non_empty ECO_HOLD_REGULAR_ROUND] && $round >= $::env(ECO_HOLD_REGULAR_ROUND)}]
  set stuck_file $::env(RESULTS_DIR)/5_4_eco_stuck.txt
  set names {}
  if {[file readable $stuck_file]} {
    set file [open $stuck_file]
    set names [split [string trim [read $file]]]
    close $file
  }
  if {[env_var_exists_and_non_empty ECO_STUCK_NETS]} {
    lappend names {*}$::env(ECO_STUCK_NETS)
  }
  if {$hold_regular && [llength $rewired]} {
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::warn FLW 905 "no net $name in the database, of those without a pin access point before"
        continue
      }
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend rewired $name
      lappend stuck_nets $name
      utl::info FLW 995 "$name without a pin access point in an earlier route, routed again"
    }
  }
  set attempts 0
  while {[llength $rewired]} {
    utl::teeStringBegin
    set obstructions [lmap box $marker_blocks {odb::dbObstruction_create $block {*}$box}]
    if {$hold_regular} {
      set failed [catch {route_changed_nets_regular $route_args} message]
      if {!$failed} {
        lappend rewired {*}$message
      }
    } else {
      set failed [catch {route_changed_nets $route_args} message]
    }
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set route_log [utl::teeStringEnd]
    set stuck {}
    if {!$failed} {
      set violations [drt::detailed_route_num_drvs]
      break
    }
    foreach line [split $route_log "\n"] {
      if {![string match "*DRT-1231*" $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s()]+} $line] {
        set word [string trimright $word .,:]
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && [lsearch -exact $stuck $net] < 0} {
          lappend stuck $net
        }
      }
    }
    incr attempts
    if {![llength $stuck] || $attempts > 3} {
      error "detailed route failed: $message"
    }
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend stuck_nets [$net getName]
      lappend rewired [$net getName]
      utl::warn FLW 962 "[$net getName] without a pin access point, routed again"
      if {$hold_regular} {
        set file [open $stuck_file a]
        puts $file [$net getName]
        close $file
      }
    }
  }
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  # The router sees a held net as a special one and skips some rules against it, corner spacing
  # among them, and its check in this session still does after the held wires are back. The
  # surroundings of every routed net are checked again in a separate session, on a copy of the
  # database with all wires in place, and what that check finds counts as the round's router
  # violations.
  set drc_file $::env(REPORTS_DIR)/5_eco_route_drc_$round.rpt
  set margin [expr {round(1.0 * $dbu)}]
  set boxes {}
  foreach name [lsort -unique $rewired] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] in {via techvia}} {
        lappend xs [lindex $shape 2]
        lappend ys [lindex $shape 3]
      } else {
        lappend xs [lindex $shape 1] [lindex $shape 3]
        lappend ys [lindex $shape 2] [lindex $shape 4]
      }
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  # overlapping boxes merged, since each check reads the design again
  set merged 1
  while {$merged} {
    set merged 0
    set kept {}
    foreach box $boxes {
      lassign $box a1 b1 a2 b2
      set joined 0
      for {set i 0} {$i < [llength $kept]} {incr i} {
        lassign [lindex $kept $i] c1 d1 c2 d2
        if {$a1 <= $c2 && $c1 <= $a2 && $b1 <= $d2 && $d1 <= $b2} {
          lset kept $i [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend kept $box
      }
    }
    set boxes $kept
  }
  # With ECO_CHECK_TILE each box is checked in tiles of that many um, since a check over most of
  # the block needs more memory than this session leaves beside the router's.
  if {$::env(ECO_CHECK_TILE) > 0} {
    set tile [expr {round($::env(ECO_CHECK_TILE) * $dbu)}]
    set tiles {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set x $x1} {$x < $x2} {incr x $tile} {
        for {set y $y1} {$y < $y2} {incr y $tile} {
          lappend tiles [list $x $y [expr {min($x + $tile, $x2)}] [expr {min($y + $tile, $y2)}]]
        }
      }
    }
    set boxes $tiles
  }
  set checked [llength $boxes]
  set check_file $::env(REPORTS_DIR)/5_eco_check_$round.rpt
  file delete $check_file
  if {$checked} {
    set check_odb $::env(RESULTS_DIR)/5_4_eco_${round}_check.odb
    write_db $check_odb
    set check_boxes $::env(RESULTS_DIR)/5_4_eco_${round}_check.boxes
    set file [open $check_boxes w]
    puts $file $boxes
    close $file
    set ::env(ECO_CHECK_ODB) $check_odb
    set ::env(ECO_CHECK_BOXES) $check_boxes
    set ::env(ECO_CHECK_REPORT) $check_file
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(ECO_ROOT)/flow/common/eco_check.tcl >& $::env(LOG_DIR)/5_4_eco_${round}_check.log
    file delete $check_odb $check_boxes
    if {![file readable $check_file]} {
      error "the check of the routed nets wrote no report: $check_file"
    }
    # only markers at a routed net count
    set file [open $check_file]
    set found {}
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*\n?} [read $file]] {
      set ours 0
      foreach {- source} [regexp -all -inline {net:(\S+)} $marker] {
        if {$source in $rewired} {
          set ours 1
        }
      }
      set marker "[string trimright $marker]\n"
      if {$ours && [string first $marker $found] < 0} {
        append found $marker
        incr violations
      }
    }
    close $file
    set file [open $drc_file a]
    puts -nonewline $file $found
    close $file
  }
  utl::info FLW 949 "[llength [lsort -unique $rewired]] routed nets checked again in $checked boxes with every wire in place, $violations violations in all"
  if {$hold_regular && [file readable $drc_file]} {
    set violations [judge_markers $drc_file $round [lsort -unique [concat $rerouted $rewired]]]
  }
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # A violation that the router could not clear with its neighbours held goes to the next round
  # as the nets between which it stands.
  set near {}
  set markers {}
  if {$violations} {
    set file [open $::env(REPORTS_DIR)/5_eco_route_drc_$round.rpt]
    set drc [read $file]
    close $file
    foreach {- srcs x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $drc] {
      set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]
      if {[llength $nets] && $nets ni $near} {
        lappend near $nets
      }
      lappend markers [list $layer $x1 $y1 $x2 $y2]
    }
    if {![llength $near]} {
      error "no net read from the router's violations in 5_eco_route_drc_$round.rpt"
    }
  }
  set file [open [file rootname $::env(ECO_OUTPUT_ODB)].violations w]
  puts -nonewline $file [join $near "\n"]
  close $file
  set file [open [file rootname $::env(ECO_OUTPUT_ODB)].markers w]
  puts -nonewline $file [join [lsort -unique $markers] "\n"]
  close $file
}
write_db $::env(ECO_OUTPUT_ODB)

# slack on the new wiring, which the next round also reads
set extracted [file rootname $::env(ECO_OUTPUT_ODB)].spef
extract_to $::env(ECO_OUTPUT_ODB) $extracted
read_parasitics $extracted
report_slack routed
set slew_pins [regexp -all {\(VIOLATED\)} [slew_violations]]

# left open for the next round, pins over the slew limit and each corner's failing setup or hold
# New nets are timed without wires until they are routed and extracted, so a repair that adds
# cells may need another round.
set open $slew_pins
foreach corner $corners {
  lassign [worst $corner] setup hold
  incr open [expr {($setup < 0) + ($hold < 0)}]
}
set file [open [file rootname $::env(ECO_OUTPUT_ODB)].open w]
puts $file $open
close $file

# changes of this round, and of all rounds against the input
set routed_nets [lsort -unique $routed_nets]
set rerouted [lsort -unique [concat $rerouted $routed_nets]]
set file [open $input_record a]
puts $file [list set rerouted $rerouted]
close $file
# record as this round leaves it, for a restart at ECO_FIRST_ROUND
file copy -force $input_record [file rootname $::env(ECO_OUTPUT_ODB)].record.tcl
set added 0
set resized 0
set moved 0
set final_cells [cell_state $block]
dict for {name state} $final_cells {
  if {![dict exists $input_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $input_cells $name] master location
  if {$master ne [lindex $state 0]} {
    incr resized
  }
  if {$location ne [lindex $state 1]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $input_cells] {
  if {![dict exists $final_cells $name]} {
    incr removed
  }
}
set placed_cells [dict size $input_cells]
puts "eco round $round: [llength $faster] cells faster and [llength $slower] slower by flavour,\
[llength $port_buffers] port buffers next to their ports, [llength $gate_moves] cells next to clock gates, $setup_buffers setup buffers and $setup_resized cells resized by setup repair,\
$hold_buffers hold buffers and $delay_cells delay cells,\
[llength $routed_nets] nets routed again ([llength $rewired] with changed pins) with $violations router violations[expr {$placement_changes ? " and $antenna_nets antenna nets" : ""}],\
[expr {[clock seconds] - $start_time}] s"
puts [format "eco cells: of %d placed, %d added, %d resized, %d moved (%.2f%%), %d removed" \
  $placed_cells $added $resized $moved [expr {100.0 * $moved / $placed_cells}] $removed]
puts "eco nets: [llength $rerouted] routed again, [llength [lsort -unique $stuck_nets]] in this round without a pin access point"
puts "eco slew: $slew_pins pins over the limit"
