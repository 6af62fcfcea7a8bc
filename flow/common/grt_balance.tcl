# CLOCK BALANCE ON THE GUIDES
# The tree stage balanced the register groups on placement estimates. Here they are balanced again
# on the parasitics of the global route, and the stage's repair follows, so that setup and hold are
# repaired on the moved clocks (the stage runs with SKIP_INCREMENTAL_REPAIR).
set ::env(CLOCK_BALANCE_PARASITICS) global_routing
global_route -start_incremental
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
global_route -end_incremental

estimate_parasitics -placement
estimate_parasitics -global_routing

# REPAIR
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
