# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CLOCK TERMS
set clock_terms {
  slow {spread 20 offset 15 ocv 38}
  fast {spread 20 offset 15 ocv 26}
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TOKEN BUS STAGE
# The output promises a change no sooner than 500 ps after the mean, far later than its register
# can hold it.
set_input_delay -max 600 {*}$outside [get_ports tok_in]
set_input_delay -min -10 {*}$outside [get_ports tok_in]
set_output_delay -max 560 {*}$outside [get_ports tok_out]
set_output_delay -min -500 {*}$outside [get_ports tok_out]
