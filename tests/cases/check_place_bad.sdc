create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d_in]

# q_out has no output delay, and the false path names a port that does not exist
set_false_path -from [get_ports lq2_valid]
