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

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival and hold in all eight placements. A
# spine input's 450 ps are the spine register's clock to output with one gate, 330 um of buffered
# wire (230 ps) and 40 ps of tap spread and tree OCV. A spine output's 500 ps are the same wire and
# spread, the spine's capture logic, delay cells and setup.
# Sender and receiver share the hold margin. Every output changes no sooner than 30 ps after the
# mean arrival, which its own clock to output and wire give, and every input may change 10 ps
# before it: the 40 ps between them cover the 20 ps tap spread and the tree's OCV at FF.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_input_max 450
set spine_output_max 500
set early_input -10
set early_output -30

proc spine_inputs {ports} {
  set_input_delay -max $::spine_input_max {*}$::outside [get_ports $ports]
  set_input_delay -min $::early_input {*}$::outside [get_ports $ports]
}

proc spine_outputs {ports} {
  set_output_delay -max $::spine_output_max {*}$::outside [get_ports $ports]
  set_output_delay -min $::early_output {*}$::outside [get_ports $ports]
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
spine_inputs {rst_n epoch_floor[*] flush_start}
spine_outputs {clear_busy idle}

# SCAN AND TEST
# In shift the scan ports carry the top's 4 ns tester budget and the spine's wires, 4.5 ns.
if {$::sdc_mode eq "shift"} {
  set_input_delay -max 4500 {*}$outside [get_ports {scan_en test_mode scan_in[*]}]
  set_input_delay -min $early_input {*}$outside [get_ports {scan_en test_mode scan_in[*]}]
  set_output_delay -max 4500 {*}$outside [get_ports {scan_out[*]}]
  set_output_delay -min $early_output {*}$outside [get_ports {scan_out[*]}]
} else {
  spine_inputs {scan_en test_mode scan_in[*]}
  spine_outputs {scan_out[*]}
}

# TOKEN BUS STAGE
# The stage meets the next slice's with no spine register between them, so the two max budgets must
# add up to the cycle less uncertainty plus the tap spread and OCV: 1160 ps against 1116 ps.
# On the min side the receiver counts on the sender's guarantee. A token output leaves a token
# register through an inverter and a port buffer, and the token registers' leaves arrive at or after
# the slice's mean arrival, so the slice guarantees that a token output changes no sooner than 60 ps
# after its mean (77.8 ps at FF in sign-off's extraction of the second ECO round), and its own output
# check holds it to that. The next slice's token input may then change 20 ps after its mean: the
# 60 ps less the 40 ps of tap spread and tree OCV that every port pair keeps. Each token input is
# another slice's token output, except in the first slice of a column, where the top times its own
# token port against the slice's timing view.
# The flow and the first two ECO rounds, which read this file before the token budgets were split
# so, keep the earlier ones, in which the receiver held the whole margin: in the flow's own mode,
# and in func when ::token_receiver_margin is set.
if {$::sdc_mode eq "flow" || [info exists ::token_receiver_margin]} {
  set token_input_min $early_input
  set token_output_min $early_output
} else {
  set token_input_min 20
  set token_output_min -60
}
set_input_delay -max 600 {*}$outside [get_ports {tok_in[*]}]
set_input_delay -min $token_input_min {*}$outside [get_ports {tok_in[*]}]
set_output_delay -max 560 {*}$outside [get_ports {tok_out[*]}]
set_output_delay -min $token_output_min {*}$outside [get_ports {tok_out[*]}]
