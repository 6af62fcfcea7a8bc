source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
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
# The functional mode holds test mode and the scan enable low. Test mode low keeps both resets behind
# their synchronizers and holds the slices' scan inputs and outputs at 0. The flow reads this file
# with ::sdc_mode unset and leaves the scan enable free, so that it also repairs hold on the shift
# paths.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::sdc_mode]} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK: REQUESTS AND RESPONSES
set clk_arrival [at_mean_arrival clk]
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready}]
set request_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_input_delay {*}$clk_arrival -max 450 $request_inputs
set_input_delay {*}$clk_arrival -min 0 $request_inputs
set_output_delay {*}$clk_arrival -max 500 $request_outputs
set_output_delay {*}$clk_arrival -min 0 $request_outputs

# CLK: MEMORY LINK
set link_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_data[*]}]
set link_outputs [get_ports {mem_req_valid mem_req_data[*] mem_fill_ready}]
set_input_delay {*}$clk_arrival -max 555 $link_inputs
set_input_delay {*}$clk_arrival -min 0 $link_inputs
set_output_delay {*}$clk_arrival -max 555 $link_outputs
set_output_delay {*}$clk_arrival -min 0 $link_outputs

# CLK: TOKEN BUSES
set token_inputs [get_ports {tok_w_in[*] tok_e_in[*]}]
set token_outputs [get_ports {tok_w_out[*] tok_e_out[*]}]
set_input_delay {*}$clk_arrival -max 500 $token_inputs
set_input_delay {*}$clk_arrival -min 0 $token_inputs
set_output_delay {*}$clk_arrival -max 500 $token_outputs
set_output_delay {*}$clk_arrival -min 0 $token_outputs

# CLK: SLICE BOUNDARY
# The flow times the slices by their views, which carry each slice's own hold need, not the budgets
# and clock terms that the flat budget check holds every boundary path to. In the flow, paths from
# the spine and the token ports into the slices therefore keep 49 ps more than hold (the tap spread
# and OCV at FF), and paths from slice outputs into the spine 69 ps more (the clock terms at FF and
# the spine's 15 ps lead over the slices, which the flow counts in the spine's favour and the check
# does not, less the hold uncertainty). A token output meets the next slice on its own guarantee and
# keeps plain hold.
if {![info exists ::sdc_mode]} {
  set slice_cells [get_cells u_slice_*]
  set slice_inputs [get_pins -of_objects $slice_cells -filter "direction == input && name != clk && name !~ tok_in*"]
  set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output && name !~ tok_out*"]
  set_min_delay 49 -to $slice_inputs
  set_min_delay 49 -from $token_inputs -to [get_pins -of_objects $slice_cells -filter "name =~ tok_in*"]
  set_min_delay 69 -through $slice_outputs
}

# CLK: SCAN
# Chains 0 to 34 run on clk and chain 35 on apb_pclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set scan_inputs [get_ports [concat scan_en $clk_scan_in]]
set scan_outputs [get_ports $clk_scan_out]
set_input_delay {*}$clk_arrival -max 555.5 $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max 555.5 $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs

# The flow leaves the scan enable free. The tester changes it only with the clocks idle for more than a
# cycle around the change, so its paths get two cycles for setup there, and hold stays on the launching
# edge. The testbench's scan enable check fails any clock edge that comes sooner than two periods less
# this input delay after a change. Sign-off holds it low here and times it as data in shift.
# Towards apb_pclk it has the 10 ns that shift gives it.
if {![info exists ::sdc_mode]} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
}

# APB_PCLK: BUS AND SCAN CHAIN
set apb_arrival [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs
set_input_delay {*}$apb_arrival -max 5000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_arrival -max 5000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[35]}]

# RESETS
# Both resets assert asynchronously, clearing their synchronizers and, through them, the handshake outputs
# of their domain at once. The release is synchronized, so only the wires are bounded, each to one period
# of its own clock counted to the output pin's budget, and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLK AND APB_PCLK
# The clocks are asynchronous. The APB request and acknowledge levels cross through two-stage
# synchronizers, and the address, write data and read data are held stable until the level that qualifies
# them has crossed, so only the skew between data and qualifier is bounded, to one clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
