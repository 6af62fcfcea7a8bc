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
# The output budget is cut to 50 ps, below what the wire and the next copy's capture need.
set_input_delay -max 600 {*}$outside [get_ports tok_in]
set_input_delay -min -10 {*}$outside [get_ports tok_in]
set_output_delay -max 50 {*}$outside [get_ports tok_out]
set_output_delay -min -30 {*}$outside [get_ports tok_out]
