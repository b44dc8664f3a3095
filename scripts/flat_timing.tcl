set corner $::env(FLAT_CORNER)
set results_dir $::env(FLAT_OUT)
file mkdir $results_dir
set results [open $results_dir/results.txt w]

# liberty of the corner, the typical-only SRAM views at every corner
set lib_dir $::env(FLAT_LIB_DIR)
set pvt [dict get {slow SS typical TT fast FF} $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_$release.lib*]
    if {[llength $files] != 1} {
      error "expected one $group ${vt}VT $pvt library in $lib_dir, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}

# both levels as netlists, the lane linked as its netlist and not as its abstract
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design chert_rf
set lanes {}
foreach lane [get_cells * -filter "ref_name == chert_lane"] {
  lappend lanes [get_full_name $lane]
}
puts $results "design instances [llength [get_cells -hierarchical *]]"
puts $results "design lanes [llength $lanes]"

# parasitics of the top, then of each lane copy under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Count only drivers that have a load. The tree builder's dummy loads (clkload*) drive no net
# and so have no parasitics.
report_parasitic_annotation -report_unannotated > $results_dir/annotation.txt
set unannotated 0
set partial 0
set annotation [open $results_dir/annotation.txt]
set section unannotated
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
    set section partial
    continue
  }
  if {[regexp {^Found } $line]} continue
  set name [string trim $line]
  if {$name eq "" || $section ne "unannotated"} continue
  set net [[get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
close $annotation
puts $results "annotation unannotated $unannotated"
puts $results "annotation partial $partial"

# the top's sign-off constraints of the mode, on the built tree
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# In shift mode the case analysis moves from the scan_en port to the scan flops' SE pins. A clock
# gate whose SE is held at 1 passes no rising edge in OpenSTA, which would leave every gated
# register without a clock.
if {$::env(FLAT_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "lib_pin_name == SE"]
}

# the top's constraints derate only its own SRAMs, so the lane's typical-only SRAM view gets
# the same 10% here as in the lane's constraints
set lane_srams [get_lib_cells -quiet */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams

# worst slack and paths
puts $results "slack setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $results "slack hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pin} -digits 2 > $results_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pin} -digits 2 > $results_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 2 > $results_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 50 -format end -digits 2 > $results_dir/hold_endpoints.txt

# clock arrival at every register and SRAM clock pin, midway between early and late, by level
set arrivals [open $results_dir/arrivals.tsv w]
puts $arrivals "pin\tgroup\tearly_ps\tlate_ps"
set reached {}
set unreached {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_lane\d+)/} $name -> level
  set kind registers
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind srams
  }
  set group ${level}_$kind
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    dict incr unreached $group
    dict lappend reached $group
    puts $arrivals "$name\t$group\t-\t-"
    continue
  }
  dict lappend reached $group [expr {($early + $late) / 2.0}]
  puts $arrivals "$name\t$group\t$early\t$late"
}
close $arrivals

# count reached, count unreached, min, max, mean
foreach group [lsort [dict keys $reached]] {
  set values [dict get $reached $group]
  set missing [expr {[dict exists $unreached $group] ? [dict get $unreached $group] : 0}]
  if {[llength $values]} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $results [format "arrival %s %d %d %.2f %.2f %.2f" $group [llength $values] $missing \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  } else {
    puts $results "arrival $group 0 $missing - - -"
  }
}

puts $results "end"
close $results
