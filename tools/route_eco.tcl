# ============================================================================
# route_eco.tcl  Timing repair on the routed database
# ============================================================================

# Run by the router as the flow's POST_DETAIL_ROUTE_TCL. Setup and hold are
# repaired on extracted wires at both corners; each round is routed and
# extracted again, and a round that loses is undone.
# The hold margin covers the difference between this extraction and
# sign-off's at the fast corner (ROUTE_HOLD_MARGIN in the level's settings).
set hold_margin 3
if {[info exists ::env(ROUTE_HOLD_MARGIN)]} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}

set_propagated_clock [all_clocks]
repair_routed_timing \
  -setup_margin 5 \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -more_rounds
report_worst_slack -max
report_worst_slack -min
