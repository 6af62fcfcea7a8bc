# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export TREE_ADJUST_TCL = $(TOP_FLOW)/spine_balance.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# FINISH
# The slice's GDS holds the fakeram macros as empty cells, since the kit ships no layout for them.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/top_layer_rc.tcl
