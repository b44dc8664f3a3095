source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start_time [clock seconds]

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(SET_RC_TCL)
set corners [get_scenes]

# extraction of a database in a session of its own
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

# SPEF of every corner: one file for all, or a folder of CORNER.spef as sign-off writes them
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    if {[file isdirectory $spef]} {
      read_spef -corner $corner $spef/$corner.spef
    } else {
      read_spef -corner $corner $spef
    }
  }
}

proc report_slack {label} {
  global corners
  foreach corner $corners {
    puts [format "eco %-9s %-5s setup %8.1f ps, total %10.1f ps   hold %8.1f ps, total %10.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# pins, footprints and placement of each signal net, to find the nets that the repair touched.
# The three flavours of a cell share their pin shapes, so a change of flavour keeps the wires.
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

# Extraction in this session rewrites the wires in a form that the detailed router then reports
# as broken (DRT-0206) on nets that were never touched, so the routed database is extracted apart.
set spef [env_var_or_empty ECO_SPEF]
if {$spef eq ""} {
  set spef $::env(RESULTS_DIR)/6_eco_input.spef
  extract_to $::env(ECO_INPUT_ODB) $spef
}

# The SDC measures the mean clock arrival when it is read, so the parasitics come first. Its
# port loads are timed right only once the parasitics are read again.
estimate_parasitics -placement
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef
report_slack before

# repair on the routed database
set slow [lindex $corners 0]
set fast [lindex $corners end]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set placement_changes $::env(ECO_PLACEMENT)
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set placed_cells [dict size $masters]
set dbu [$block getDbUnitsPerMicron]
set pins_before [net_pins $block]
if {$placement_changes} {
  remove_fillers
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

# The database keeps the brackets of generate blocks escaped (gen_bank\[0\]), and timing names
# carry none, so instances are also found by their name without escapes.
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
proc find_instance {name} {
  global block plain_names
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [dict exists $plain_names $name]} {
    set inst [dict get $plain_names $name]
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

# Cells of the data path only: the clock tree and the registers keep their flavour.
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

# setup: the cells that carry most delay of the failing paths go one flavour faster
set faster {}
for {set round 0} {$round < 60} {incr round} {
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
  set order [lsort -real -decreasing -stride 2 -index 1 $weight]
  foreach {inst score} [lrange $order 0 5] {
    $inst swapMaster [flavour_master $inst 1]
    lappend faster [$inst getName]
  }
}
utl::info FLW 966 "setup: [llength $faster] cells one flavour faster, [llength [ends max $slow 0]] endpoints below 0 ps"

# hold: cells of the short paths go slower, a flavour a round, where setup keeps its margin
set slower {}
for {set round 0} {$round < 2} {incr round} {
  set swapped {}
  foreach pins [ends min [list $fast $slow] $hold_margin] {
    foreach cell [path_cells $pins] {
      lassign $cell inst input output
      set name [$inst getName]
      set master [flavour_master $inst -1]
      if {$master eq "NULL" || $name in $faster || $name in $swapped} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $master
      if {[get_property $output slack_max] < $setup_margin} {
        $inst swapMaster $original
      } else {
        lappend swapped $name
      }
    }
  }
  set slower [lsort -unique [concat $slower $swapped]]
}
utl::info FLW 967 "hold: [llength $slower] cells slower by one or two flavours"

# Each endpoint still short of the hold margin gets a delay buffer in front of it, up to three in
# series. Only endpoints whose setup slack can carry the buffer's delay at the slow corner take one.
# The buffers are joined by odb, because the resizer's insert_buffer stops on read parasitics
# (EST-0104).
set hold_cell $::env(ECO_HOLD_BUFFER)
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_room $::env(ECO_HOLD_SETUP_ROOM)
set delay_buffers 0
set skipped {}
if {$placement_changes} {
  for {set round 0} {$round < 3} {incr round} {
    foreach pins [ends min [list $fast $slow] $hold_margin] {
      set pin [lindex $pins end]
      set name [get_full_name $pin]
      if {[get_property $pin slack_max] < $setup_margin + $hold_room} {
        if {$name ni $skipped} {
          lappend skipped $name
        }
        continue
      }
      if {[pin_instance $pin] eq "NULL"} {
        continue
      }
      set inst [pin_instance $pin]
      set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $hold_master eco_hold_$delay_buffers]
      set buffer_net [odb::dbNet_create $block eco_hold_net_$delay_buffers]
      $iterm disconnect
      $iterm connect $buffer_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      set box [$iterm getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$hold_master getWidth]) / 2}] \
        [expr {([$box yMin] + [$box yMax] - [$hold_master getHeight]) / 2}]
      $buffer setPlacementStatus PLACED
      incr delay_buffers
    }
  }
}
utl::info FLW 968 "hold: $delay_buffers delay buffers ($hold_cell), [llength $skipped] endpoints without setup room"
foreach name $skipped {
  utl::warn FLW 969 "$name short of hold margin without setup room"
}

# slew: drivers of pins over their limit go faster. An input buffer over the limit is far from
# its port, whose own wire then breaks it, so the buffer moves halfway to the port and the wire
# is shared between the port and the buffer.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set port_buffers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set slash [string last / $name]
  set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::warn FLW 973 "$name over the slew limit, not repaired"
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::warn FLW 973 "$name over the slew limit, not repaired"
    continue
  }
  set net [$iterm getNet]
  if {[regexp {^input\d+$} [$inst getName]] && [llength [$net getBTerms]] == 1} {
    lappend port_buffers $inst
    continue
  }
  set driver [$net getFirstOutput]
  utl::info FLW 974 "$name over the slew limit"
  if {$driver ne "NULL"} {
    set master [flavour_master [$driver getInst] 1]
    if {$master ne "NULL"} {
      [$driver getInst] swapMaster $master
      lappend faster [[$driver getInst] getName]
      utl::info FLW 970 "$name: driver [[$driver getInst] getName] to [$master getName]"
    }
  }
}
if {$placement_changes} {
  source $::env(FLOW_COMMON)/ports.tcl
  foreach inst $port_buffers {
    lassign [next_to_port $inst [lindex [[[$inst findITerm A] getNet] getBTerms] 0]] x y
    lassign [$inst getLocation] x0 y0
    set x [expr {($x + $x0) / 2}]
    set y [expr {($y + $y0) / 2}]
    utl::info FLW 971 "[$inst getName] moved towards its port by [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}] um"
    $inst setLocation $x $y
  }
}
utl::info FLW 972 "slew: [llength $port_buffers] input buffers over the limit"
report_slack repaired

# Only new and moved cells move. Where they find no room, their neighbours within a widening
# window move too.
if {$placement_changes} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $locations $name] ne [$inst getLocation]} {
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

# cell changes
set inserted 0
set resized 0
set moved 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr inserted
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {![dict exists $names $name]} {
    incr removed
  }
}
utl::info FLW 960 "of $placed_cells cells: $inserted inserted, $resized swapped, $moved moved, $removed removed"

# new wiring for every net whose pins changed or moved
set pins_after [net_pins $block]
set rewired 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
utl::info FLW 961 "$rewired nets to be routed again"
if {$rewired && !$placement_changes} {
  error "a change of flavour changed the pins of $rewired nets"
}

# Swaps of flavour alone keep every wire, and the routed database needs no router.
set violations 0
if {$placement_changes} {
  # Guides of an incremental global route miss the pins of nets whose cells the legalizer moved
  # (DRT-0215, DRT-0218). A plain global route with the flow's settings routes only the nets
  # without wires and covers their pins.
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

  # detailed route with the flow's settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -drc_report_iter_step 5
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log] $route_args]

  # A pin that lost its access point (DRT-1231) can stop the router on a net that the repair
  # did not touch. Its wiring goes too, and the route runs again.
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set stuck {}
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
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 962 "[$net getName] without a pin access point, routed again"
    }
  }

  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      if {![repair_antennas]} {
        break
      }
      detailed_route {*}$route_args
      incr antenna_rounds
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  set violations [drt::detailed_route_num_drvs]
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
write_db $::env(ECO_OUTPUT_ODB)

# slack on the new wiring
extract_to $::env(ECO_OUTPUT_ODB) $::env(RESULTS_DIR)/6_eco_output.spef
read_parasitics $::env(RESULTS_DIR)/6_eco_output.spef
report_slack routed
utl::info FLW 963 "router violations $violations, $inserted cells inserted, [expr {[clock seconds] - $start_time}] s"
