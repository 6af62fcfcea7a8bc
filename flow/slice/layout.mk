# CLOCK TREE
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
# The register groups are balanced first, and the macros then hang on the balanced tree.
export TREE_ADJUST_TCL = $(COMMON_FLOW_DIR)/clock_balance.tcl $(SLICE_FLOW_DIR)/macro_clock.tcl
export CLOCK_BALANCE_TARGET = latest
# Slew at the slice's clock pin in the top, for the mean arrival that the views record (ps)
export SLICE_CLOCK_PIN_SLEW = slow 110 typical 95 fast 85
export CONSTRAINTS_FILE = $(SDC_FILE)

# SLVT buffers no larger than x16 keep the tree shallow: with the default list every level was a
# BUFx24, whose input load slowed the level above, and the tree took 294 ps at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL

# Every slice input needs about 85 ps of delay cells for its -50 ps hold budget, so the hold margin
# is kept small: each 10 ps costs about 800 cells beside the ports.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/grt_balance.tcl

# FINISH
# The fakeram macros ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
