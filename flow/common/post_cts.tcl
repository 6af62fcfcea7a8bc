# PORT BUDGETS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair. SDC_FILE is gone by this stage.
set ::clock_tree_built 1
if {[info exists ::spine_tree_clocks]} {
  foreach name $::spine_tree_clocks {
    delete_clock [get_clocks $name]
  }
}
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
if {[info exists ::env(TREE_ADJUST_TCL)]} {
  foreach script $::env(TREE_ADJUST_TCL) {
    source $script
  }
}

# TIMING REPAIR
repair_timing_helper -setup

# Hold repair alone may use the HB delay cells, which stay barred elsewhere.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
