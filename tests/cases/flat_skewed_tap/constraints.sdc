create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -hold 10 [all_clocks]
set_input_delay 0 -clock clk [get_ports tok_in]
set_output_delay 0 -clock clk [get_ports tok_out]
