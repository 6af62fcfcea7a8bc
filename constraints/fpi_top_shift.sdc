source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The fakeram macros have a typical view only, so they carry 10%. They are inside the slices and are
# loaded only when both levels are timed flat.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# MODE
# Shift holds test mode high, which opens the clock gates and hands both resets to their pins. The scan
# enable is timed as data, so that its tree to every SE pin stays bounded.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK: EVERY DATA PORT
set clk_arrival [at_mean_arrival clk]
# Scan chains 0 to 34 run on clk and chain 35 on apb_pclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_inputs [get_ports [concat {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready
  mem_req_ready mem_fill_valid mem_fill_data[*] tok_w_in[*] tok_e_in[*]} $clk_scan_in]]
set clk_outputs [get_ports [concat {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]
  mem_req_valid mem_req_data[*] mem_fill_ready tok_w_out[*] tok_e_out[*]} $clk_scan_out]]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# SCAN ENABLE
# The tester changes scan_en with both clocks stopped, and the first edge of either clock comes no
# sooner than two functional periods less 555.5 ps after it (1666.5 ps), which the testbench's scan
# enable check enforces. The input delay leaves the tree that time within the shift period, and the
# same bound holds towards the APB domain's scan flops.
set_input_delay {*}$clk_arrival -max 8333.5 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]

# APB_PCLK: BUS AND SCAN CHAIN
set apb_arrival [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[35]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[35]}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# RESETS
# Both resets are asynchronous to either clock. In test mode they reach the flops and, through the
# handshake gates, the outputs straight from their pins, so only the wires are bounded, to one shift
# period, and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLK AND APB_PCLK
# The clocks stay asynchronous in shift and every chain keeps to one domain, so only functional paths of the
# APB handshake cross. Their data is held stable while the qualifying level crosses, so only the skew is
# bounded, to one clk period of the functional mode, and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
