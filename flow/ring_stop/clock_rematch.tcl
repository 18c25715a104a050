# ============================================================================
# clock_rematch.tcl  Taps matched again on global routes
# ============================================================================

source $::env(FLOW_DIR)/ring_stop/clock_tap_table.tcl

estimate_parasitics -global_routing
tap_table "global routes"

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

# The slices' taps have no matching buffers, so the other taps are moved
# to the slices' mean: buffers are added ahead of a tap that is early and
# taken from one that is late, each change timed on the global routes
# before the next. A change that would overshoot by more than it closes is
# undone. The changed nets are routed again at the end of each round.
set slices [lsearch -all -inline [dict keys $::clock_taps] slice*]
set target [expr {[tcl::mathop::+ {*}[lmap name $slices { lindex [tap_arrival $name] 0 }]] / [llength $slices]}]
puts "clock taps: slices' mean late arrival [format %.1f $target] ps"

proc match_round {target} {
  global_route -start_incremental
  foreach name [lsort [dict keys $::clock_taps]] {
    if {[lindex [dict get $::clock_taps $name] 0] eq "slice"} {
      continue
    }
    for {set step 0} {$step < $::env(CLOCK_TAP_PADS)} {incr step} {
      set gap [expr {$target - [lindex [tap_arrival $name] 0]}]
      if {abs($gap) < $::env(CLOCK_TAP_TOLERANCE)} {
        break
      }
      if {$gap > 0} {
        tap_pad_add $name
        estimate_parasitics -global_routing
        if {[lindex [tap_arrival $name] 0] - $target > $gap} {
          tap_pad_remove $name
          estimate_parasitics -global_routing
          break
        }
      } else {
        if {![tap_pad_remove $name]} {
          break
        }
        estimate_parasitics -global_routing
        if {$target - [lindex [tap_arrival $name] 0] > -$gap} {
          tap_pad_add $name
          estimate_parasitics -global_routing
          break
        }
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

match_round $target
tap_table "matched on global routes, first round"
match_round $target
tap_table "matched on global routes"
