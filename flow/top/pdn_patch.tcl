# SUPPLY FEEDS ON A ROUTED TOP
# Adds the feeds of pdn_feeds.tcl to a routed top (ECO_BASE/6_final.odb) without building its grid
# again, as the top's ECO stage does before its own route (ECO_PDN_FEEDS). Every signal net with a
# wire or via on M4 to M7 within PDN_PATCH_SPACING (0.15 um; 0.05 um on M4) of a new shape on the
# same layer loses its wires and routes again in place; the stubs and rail joins keep their own
# clearance and touch no net. The result is written as this variant's 6_1_fill.odb with the base's
# SDC. With PDN_PATCH_COUNT set it only counts those nets (make top-pdn-count).
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_BASE TOP_FLOW} {
  if {![info exists ::env($name)]} {
    error "pdn_patch: $name is not set"
  }
}
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(TOP_FLOW)/pdn_feeds.tcl

set spacing [expr {[info exists ::env(PDN_PATCH_SPACING)] ? $::env(PDN_PATCH_SPACING) : 0.15}]
lassign [pdn_feeds::conflicting_nets $spacing] conflicts by_layer
puts "PDN patch: [llength $pdn_feeds::shapes] new supply shapes beside the stubs'"
puts "PDN patch: [llength $conflicts] signal nets within $spacing um of a new shape\
  (by the first layer met: $by_layer)"

# With PDN_PATCH_COUNT set, the session stops here, having counted.
if {[info exists ::env(PDN_PATCH_COUNT)]} {
  exit 0
}
global_route -start_incremental
foreach net $conflicts {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pdn_patch.rpt
source $::env(PROJECT_DIR)/flow/common/route_retry.tcl
if {[route_retry::route_with_retries $block [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]]} {
  error "The supply patch's route stopped."
}
if {![design_is_routed]} {
  error "The supply patch left unrouted nets."
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
