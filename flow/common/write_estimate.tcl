# STAGE ESTIMATE
# The netlist and one corner's estimated parasitics of a layout stage, in the folder shape that
# sign-off writes (layout/final.v, parasitics/CORNER.spef), so that the flat scripts can judge the
# clock tree before the top routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ESTIMATE_STAGE).odb $::env(ESTIMATE_STAGE).sdc
set_wire_rc -clock -layer M5
set kit_corner [dict get {slow SS typical TT fast FF} [lindex $::env(CORNERS) 0]]
file mkdir $::env(ESTIMATE_DIR)/layout $::env(ESTIMATE_DIR)/parasitics
# A routed stage reads the flow's own extraction. A stage after global route routes again in the
# session, since an estimate from guides read back from the file came out far too low.
set spef $::env(RESULTS_DIR)/$::env(ESTIMATE_STAGE).spef
set estimate $::env(ESTIMATE_DIR)/parasitics/$kit_corner.spef
if {[file exists $spef]} {
  file copy -force $spef $estimate
} elseif {[string match 5_* $::env(ESTIMATE_STAGE)]} {
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route {*}[expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  estimate_parasitics -global_routing -spef_file $estimate
} else {
  estimate_parasitics -placement -spef_file $estimate
}
if {$kit_corner eq "SS"} {
  write_verilog $::env(ESTIMATE_DIR)/layout/final.v
}
