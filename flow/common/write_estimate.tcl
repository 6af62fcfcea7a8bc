# STAGE ESTIMATE
# The netlist and one corner's estimated parasitics of a layout stage, in the folder shape that
# sign-off writes (layout/final.v, parasitics/CORNER.spef), so that the flat scripts can judge the
# clock tree before the top routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ESTIMATE_STAGE).odb $::env(ESTIMATE_STAGE).sdc
set_wire_rc -clock -layer M5

# The H-tree's nets carry the names of their drivers, which the estimate's SPEF writer cannot tell
# apart from a pin of the instance (htree_centre:8), so they are renamed in this session.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
set kit_corner [dict get {slow SS typical TT fast FF} [lindex $::env(CORNERS) 0]]
file mkdir $::env(ESTIMATE_DIR)/layout $::env(ESTIMATE_DIR)/parasitics
# A routed stage reads the flow's own extraction, or extracts its route here as the final report
# does. A stage after global route routes again in the session, since an estimate from guides read
# back from the file came out far too low.
set spef $::env(RESULTS_DIR)/$::env(ESTIMATE_STAGE).spef
set estimate $::env(ESTIMATE_DIR)/parasitics/$kit_corner.spef
if {[file exists $spef]} {
  file copy -force $spef $estimate
} elseif {$::env(ESTIMATE_STAGE) in {5_route 5_2_route}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $estimate
} elseif {[string match 5_* $::env(ESTIMATE_STAGE)]} {
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route {*}[expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  estimate_parasitics -global_routing -spef_file $estimate
} else {
  estimate_parasitics -placement -spef_file $estimate
}
# Taps, fill and decap have no signal pin and no Liberty cell, so they stay out of the netlist.
if {$kit_corner eq "SS"} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(ESTIMATE_DIR)/layout/final.v
  write_def $::env(ESTIMATE_DIR)/layout/final.def
}
