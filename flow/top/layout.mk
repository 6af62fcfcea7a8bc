# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
# The slices' token inputs from the top's ports then get their hold delay from SLVT buffers, ahead of
# the stage's hold repair (flow/top/port_hold.tcl).
export TREE_ADJUST_TCL = $(COMMON_FLOW_DIR)/clock_balance.tcl $(TOP_FLOW)/port_hold.tcl
export PORT_HOLD_PORTS = tok_w_in[*] tok_e_in[*]
export PORT_HOLD_PINS = u_slice_*/tok_in*
export PORT_HOLD_BUFFER = BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_TARGET = slices
# The spine's registers are balanced this far after the slices' mean at SS, which puts them as far
# ahead of it at FF (specification, Clock tree).
export SPINE_CLOCK_OFFSET = 15
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# The routed top of commit b863812 read 25 to 61 ps worse in sign-off's extraction at SS than the
# global route stage's estimates on its worst endpoints, so setup repair aims 25 ps above zero.
export SETUP_SLACK_MARGIN = 25

# GLOBAL ROUTE
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# FINISH
# The slice's GDS holds the fakeram macros as empty cells, since the kit ships no layout for them.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/top_layer_rc.tcl
