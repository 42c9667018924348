create_clock -name clk -period 7.142 [get_ports clk]
set_input_delay -clock clk 2.0 [all_inputs -no_clocks]
