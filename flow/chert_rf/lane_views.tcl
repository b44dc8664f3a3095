source $::env(PLATFORM_TCL)

set view $::env(LANE_VIEW)
set output $::env(LANE_VIEWS_DIR)

if {$view eq "lef"} {
  read_db $::env(LANE_ODB)
  write_abstract_lef -bloat_occupied_layers $output/chert_lane.lef
  exit
}

# one corner in this session, so clock-to-output is this corner's own
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_ODB)

read_sdc $::env(LANE_VIEWS_SDC)
source $::env(SET_RC_TCL)

# Until the lane has a tree, its clk pin drives every clock sink of the lane (about 0.7 pF),
# which no tree at the top can drive or balance against. In this session only, the stock tree
# builder gives the lane a tree, so that the views carry an estimate of its pin load and
# insertion delay.
if {!$::env(LANE_CLOCK_BUILT)} {
  source $::env(FLOW_COMMON)/pre_cts.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
}

if {$::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

# the model counts the tree's insertion delay and no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name chert_lane_$view -cell_name chert_lane $output/chert_lane_$view.lib

# The model gives the lane's inputs no slew limit, so the top's repair would check a net into a
# lane only at its driver, and a broadcast over several lanes reached their pins at up to 657 ps
# in run top_strip. Each data input takes the limit of the cells behind it.
set library $output/chert_lane_$view.lib
set file [open $library]
set text [read $file]
close $file
set limit [expr {$::env(LANE_PIN_MAX_TRANSITION)}]
set count [regsub -all {(pin\("(?!clk")[^"]+"\) \{\n(\s+)direction : input;\n)} $text "\\1\\2max_transition : $limit;\n" text]
if {$count == 0} {
  utl::error FLW 966 "no input pin in $library"
}
set file [open $library w]
puts -nonewline $file $text
close $file
utl::info FLW 967 "$count lane inputs limited to $limit ps"
