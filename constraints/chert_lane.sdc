source /opt/signoff/sdc.tcl

# mode: func unless the including file says shift
if {![info exists lane_mode]} {
  set lane_mode func
}
if {$lane_mode eq "shift"} {
  set clock_name shift_clk
  set period 10000
  set input_max 4000
  set output_max 4000
} else {
  set clock_name core_clk
  set period 1000
  set input_max 600
  set output_max 550
}

# clock
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM view is typical only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# sign-off modes hold the scan enable, the flow leaves it free so that shift paths get hold repair
if {[info exists scan_en_case]} {
  set_case_analysis $scan_en_case [get_ports scan_en]
}

# Flow only: scan_en switches only in shift mode, whose clock is ten times slower, so its setup is
# timed over ten core cycles and its hold at the launch edge, as in shift.
if {![info exists scan_en_case]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# north inputs from the top's launch registers, rst_n included
set outside [at_mean_arrival $clock_name]
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# operands and chain outputs into the top's capture registers
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
