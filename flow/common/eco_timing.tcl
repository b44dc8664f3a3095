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

# pins, masters and placement of each signal net, to find the nets that the repair touched
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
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
remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set placed_cells [dict size $masters]
set pins_before [net_pins $block]

# Inside an incremental round, setup repair builds its trees from routes that the round has made
# stale and stops (RSZ-0074), so it runs after the round, with placement estimates for the nets
# that it changes. The nets without wires get their routes below.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
global_route -start_incremental
est::set_parasitics_src placement
repair_timing_helper -hold
global_route -end_incremental
est::set_parasitics_src placement
repair_timing_helper -setup
report_slack repaired

# Only new and resized cells move. Where they find no room, their neighbours within a widening
# window move too.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name [$inst getLocation]
  }
}
set dbu [$block getDbUnitsPerMicron]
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

# cell changes
set inserted 0
set resized 0
set moved 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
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
utl::info FLW 960 "of $placed_cells cells: $inserted inserted, $resized resized, $moved moved, $removed removed"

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

# global route of the nets without wires, with the flow's settings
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
write_db $::env(ECO_OUTPUT_ODB)

# slack on the new wiring
extract_to $::env(ECO_OUTPUT_ODB) $::env(RESULTS_DIR)/6_eco_output.spef
read_parasitics $::env(RESULTS_DIR)/6_eco_output.spef
report_slack routed
utl::info FLW 963 "router violations $violations, $inserted cells inserted, [expr {[clock seconds] - $start_time}] s"
