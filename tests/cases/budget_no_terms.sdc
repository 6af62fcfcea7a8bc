# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TOKEN BUS STAGE
set_input_delay -max 600 {*}$outside [get_ports tok_in]
set_input_delay -min -10 {*}$outside [get_ports tok_in]
set_output_delay -max 560 {*}$outside [get_ports tok_out]
set_output_delay -min -60 {*}$outside [get_ports tok_out]
