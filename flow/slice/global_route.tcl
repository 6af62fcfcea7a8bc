# LAYER ADJUSTMENTS
# The token bus takes every other M5 track down the spine-side strip, clear of the straps, and can't
# step aside, so M5 keeps 90% of its tracks. The ports' hold cells crowd the same strip, and M2 to M4
# keep 80%.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5 0.10

# OVERFLOW
# Global route 3 ended each round with about 20 gcells one track over on M2 and M4, beside the
# strap column at x 78.7 um and the tag macro's corner. The router then drops one clock net's
# wide-spacing rule and starts a new round, once for each of the 63 nets that have one, which ran
# for 40 minutes. The clock nets route at the default rule, and the router leaves the last overflow
# to detailed routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

# REPAIR
# Repair after global routing fixes setup alone. Hold was repaired on the tree; here it found up to
# 38 ps short, worst at scan enable pins, which sign-off holds constant, and its buffers made the
# incremental route overflow (GRT-0232), which can't be left to detailed routing.
set ::env(HOLD_SLACK_MARGIN) -1000
