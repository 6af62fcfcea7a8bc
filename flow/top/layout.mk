# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export TREE_ADJUST_TCL = $(COMMON_FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_TARGET = slices
# The spine's registers are balanced this far after the slices' mean at SS, which puts them as far
# ahead of it at FF (specification, Clock tree).
export SPINE_CLOCK_OFFSET = 15
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# GLOBAL ROUTE
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/grt_balance.tcl

# FINISH
# The slice's GDS holds the fakeram macros as empty cells, since the kit ships no layout for them.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/top_layer_rc.tcl
