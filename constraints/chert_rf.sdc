source /opt/signoff/sdc.tcl

# mode: func unless the including file says shift
if {![info exists top_mode]} {
  set top_mode func
}

# clock
if {$top_mode eq "shift"} {
  set clock_name shift_clk
  create_clock -name shift_clk -period 10000 [get_ports clk]
} else {
  set clock_name core_clk
  create_clock -name core_clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the constant file and return buffer SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# sign-off modes hold the scan enable, the flow leaves it free so that shift paths get hold repair
if {[info exists scan_en_case]} {
  set_case_analysis $scan_en_case [get_ports scan_en]
}

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival at the top's registers
set outside [at_mean_arrival $clock_name]
set operation_inputs [get_ports op_*]
set result_inputs [get_ports -filter "direction == input" {wb_* ret_*}]
set other_inputs [get_ports {scan_en scan_in*}]
set return_outputs [get_ports -filter "direction == output" ret_*]
set operand_outputs [get_ports {opnd_* cfg_*}]
set other_outputs [get_ports scan_out*]

if {$top_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
  set_output_delay {*}$outside -max 4000 [all_outputs]
} else {
  set_input_delay {*}$outside -max 400 $operation_inputs
  set_input_delay {*}$outside -max 500 $result_inputs
  set_input_delay {*}$outside -max 400 $other_inputs
  set_output_delay {*}$outside -max 500 $return_outputs
  set_output_delay {*}$outside -max 400 $operand_outputs
  set_output_delay {*}$outside -max 400 $other_outputs
}
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is asynchronous and enters the two-flop synchronizer, so the specification's 1.0 ns
# maximum delay bounds it from the pin to the first stage, with no hold check there
set_input_delay -clock $clock_name 0 [get_ports rst_n]
set reset_first_stage [get_cells -hierarchical *u_reset_sync*first_stage*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# The flow leaves scan_en free so that shift paths get hold repair, but its setup belongs to mode
# shift at 100 MHz and is no 1 GHz path. The sign-off modes hold it by case analysis instead.
if {![info exists scan_en_case]} {
  set_false_path -setup -from [get_ports scan_en]
}
