source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# summary first, then the worst setup paths at the slow corner and hold at the fast one
set report $::env(TIMING_REPORT)
set summary [open $report w]
puts $summary "stage $::env(TIMING_STAGE), constraints [file tail $::env(TIMING_SDC)], placement parasitics"
puts $summary [format "setup worst slack, slow  %8.1f ps" [sta::worst_slack -max -scene slow]]
puts $summary [format "setup total negative, slow %8.1f ps" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "hold worst slack, fast   %8.1f ps" [sta::worst_slack -min -scene fast]]
puts $summary [format "hold total negative, fast %8.1f ps" [sta::total_negative_slack -min -scene fast]]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report

# boundary paths: from the ports, to the ports and into the lanes
set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -to $lane_inputs -group_path_count 5 -format end >> $report
