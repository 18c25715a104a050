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
# The setup margin likewise covers the difference at the slow corner
# (ROUTE_SETUP_MARGIN).
set setup_margin 5
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}

# The detailed route is kept as it stands, so that the repair below can be
# run again from it.
write_db $::env(RESULTS_DIR)/5_2_route_detailed.odb

# A level may first change its clock on the routed database
# (ROUTE_CLOCK_TCL in its settings).
if {[info exists ::env(ROUTE_CLOCK_TCL)] && $::env(ROUTE_CLOCK_TCL) ne ""} {
  source $::env(ROUTE_CLOCK_TCL)
}

set_propagated_clock [all_clocks]

# Where detailed routing left markers that no call clears, every round of
# the routed repair is undone for them, and its gains with it: on the top
# of ded5a39 (run F) it kept 2 of its first 11 rounds in over an hour. The
# repair is then made in plain rounds instead: repair on extraction, then
# place and route only the changed cells and nets. The markers stay for
# the layout check to report.
set markers [finish_route]
puts "route eco: $markers router markers before the routed repair"
set routed_repair 0
if {$markers == 0} {
  set routed_repair 1
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -more_rounds
  set markers [finish_route]
  puts "route eco: $markers router markers left after the routed repair"
}
if {$markers > 0 && [catch {
  set extract_args [list -ext_model_file $::env(RCX_RULES) -for_timing]
  follow_edits
  for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics {*}$extract_args
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "route eco: plain round %d from setup %.1f, hold %.1f" $round $setup $hold]
    if {$setup >= 0 && $hold >= $hold_margin} {
      break
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set result [follow_edits -detailed -extract_args $extract_args]
    puts "route eco: plain round $round routed: $result"
  }
  global_route -end_incremental
  set markers [finish_route]
  puts "route eco: $markers router markers left after the plain rounds"
  extract_parasitics {*}$extract_args
} message]} {
  puts "route eco: ERROR in the plain rounds: $message"
}

# The plain rounds' routing may clear the markers: on the top with the
# queue heads held in the column, 4 markers before them and none after,
# with setup at -33.3 ps after the third round. The routed repair then
# runs after them.
if {$markers == 0 && !$routed_repair} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -more_rounds
  set markers [finish_route]
  puts "route eco: $markers router markers left after the routed repair"
}
report_worst_slack -max
report_worst_slack -min
