# CLOCK TREE
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export TREE_ADJUST_TCL = $(SLICE_FLOW_DIR)/macro_clock.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)

# Every slice input needs about 85 ps of delay cells for its -50 ps hold budget, so the hold margin
# is kept small: each 10 ps costs about 800 cells beside the ports.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl

# FINISH
# The fakeram macros ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
