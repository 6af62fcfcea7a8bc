# TIMING VIEW AND ABSTRACT
# The corner is the only one that CORNERS names. The SDC is the project's own, read without driving
# cells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::timing_views 1
set corner [lindex $::env(CORNERS) 0]

# A block with its tree is timed on that tree, with extracted parasitics once routed. A placed
# block has an ideal clock.
if {$::env(VIEW_SOURCE) ne "3_place"} {
  set ::clock_tree_built 1
}
# Hand-off views are written for each mode from that mode's SDC, on the sign-off extraction of their
# corner. The flow's own views take the flow's SDC and the final report's extraction.
if {[env_var_exists_and_non_empty VIEW_MODE]} {
  set ::sdc_mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc $::env(SDC_FILE)
}
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[env_var_exists_and_non_empty VIEW_SPEF]} {
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The top balances its own registers against the slice's mean late register arrival, taken at the
# slew that the top's H-tree gives the slice's clock pin (specification, Clock tree). The midpoint of
# the early and late arrivals, at an ideal slew, lay 27 ps under it.
set_input_transition [dict get $::env(SLICE_CLOCK_PIN_SLEW) $corner] [get_ports clk]
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set_input_transition 0 [get_ports clk]
set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $file [format "%.1f" $arrival]
close $file
puts [format "Mean late register clock arrival at %s: %.1f ps" $corner $arrival]

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
