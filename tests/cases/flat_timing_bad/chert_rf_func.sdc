create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_input_delay -clock core_clk -max 400 [get_ports op_valid]
set_input_delay -clock core_clk -min 0 [get_ports op_valid]
set_output_delay -clock core_clk -max 400 [get_ports opnd_valid*]
set_output_delay -clock core_clk -min 0 [get_ports opnd_valid*]
