# the block's clock alone: the timing model takes no driving cell and no port budget
create_clock -name core_clk -period 1000 [get_ports clk]
