# The flow reads this file with sdc_mode unset. Sign-off sets it to func, and fpi_slice_shift.sdc to
# shift.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# CLOCK
if {$::sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST MODES
# The flow leaves scan_en and test_mode free, so that it repairs hold on the scan paths too. Func
# holds both low. Shift holds only test_mode high and times scan_en as data, so that the scan enable
# tree to every SE pin stays bounded in some mode.
if {$::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
# The timing views are written without driving cells, because write_timing_model would add the
# clock driver's delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK TERMS
# The mean register arrivals of two partitions may differ by these, at SS (slow) and FF (fast), in
# ps: the tap spread limit, the spine's offset from the slices' mean, and 5% OCV on the unshared
# tree at each end. The budgets below leave room for them, and the top's budget check reads them
# from here.
set clock_terms {
  slow {spread 20 offset 15 ocv 39}
  fast {spread 20 offset 15 ocv 29}
}
set fast_terms [tcl::mathop::+ {*}[dict values [dict get $clock_terms fast]]]

# PORT BUDGETS
# Every budget counts from the registers' mean clock arrival and holds in all eight placements.
# An output changes no sooner than 60 ps after the mean, and an input may change as early as 10 ps
# before it. The other end of each path must allow for the clock terms on top of that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_min -10
set output_min -60

proc spine_inputs {ports {max 460}} {
  set_input_delay -max $max {*}$::outside [get_ports $ports]
  set_input_delay -min $::input_min {*}$::outside [get_ports $ports]
}

proc spine_outputs {ports} {
  set_output_delay -max 600 {*}$::outside [get_ports $ports]
  set_output_delay -min $::output_min {*}$::outside [get_ports $ports]
}

# REQUESTS FROM DISTRIBUTION
spine_inputs {req_valid req_lane req_insert req_tag[*] req_stream[*] req_epoch[*] req_location[*] req_fp[*]}
spine_outputs req_credit

# RESPONSES TO THE MERGE
spine_outputs {rsp_valid rsp_lane rsp_data[*]}
spine_inputs {rsp_credit[*]}

# MISS NOTICES AND LOCK GRANTS
spine_outputs {notice_valid notice_bucket[*] notice_victim_valid notice_victim_bucket[*]}
spine_inputs {grant_valid grant_fill_lock[*] grant_victim_lock[*]}
spine_outputs {unlock_valid unlock_id[*]}

# MEMORY REQUESTS
spine_outputs {mreq_valid mreq_write mreq_bucket[*] mreq_locked mreq_lock[*] mreq_entry[*] mreq_data[*]}
spine_inputs mreq_ready

# FILLS
spine_inputs {fill_valid fill_entry[*] fill_data[*]}

# CONTROL
# Reset, epoch floor and flush start are registered at the slice's edge, which leaves room for a
# longer budget.
spine_inputs {rst_n epoch_floor[*] flush_start} 600
spine_outputs {clear_busy idle}

# SCAN AND TEST
# In shift the scan ports carry the top's 4 ns tester budget and the spine's wires, 4.5 ns.
if {$::sdc_mode eq "shift"} {
  set_input_delay -max 4500 {*}$outside [get_ports {scan_en test_mode scan_in[*]}]
  set_input_delay -min $input_min {*}$outside [get_ports {scan_en test_mode scan_in[*]}]
  set_output_delay -max 4500 {*}$outside [get_ports {scan_out[*]}]
  set_output_delay -min $output_min {*}$outside [get_ports {scan_out[*]}]
} else {
  spine_inputs {scan_en test_mode scan_in[*]}
  spine_outputs {scan_out[*]}
}

# TOKEN BUS STAGE
# Each token output feeds the next slice's token input directly, and the first and last slice of a
# column meet the top's 500 ps token ports. The next slice's token input counts on the output's
# guarantee less the clock terms at FF.
set token_input_min [expr {-$output_min - $fast_terms}]
set_input_delay -max 680 {*}$outside [get_ports {tok_in[*]}]
set_input_delay -min $token_input_min {*}$outside [get_ports {tok_in[*]}]
set_output_delay -max 640 {*}$outside [get_ports {tok_out[*]}]
set_output_delay -min $output_min {*}$outside [get_ports {tok_out[*]}]
