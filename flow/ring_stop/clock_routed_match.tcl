# ============================================================================
# clock_routed_match.tcl  Taps matched again on the routed, extracted trunk
# ============================================================================

# Run on the routed database ahead of the routed repair (ROUTE_CLOCK_TCL,
# sourced by the routed repair's script). The global-route estimate read
# the trunk to the slices' clock pins 48 ps short of sign-off's extraction
# at SS, and the top's own taps 23 ps long, so that the routed top of
# bab328f clocked the slices' registers 63 to 83 ps after its own (make
# clock-latency, Top Clock Corners run record). Here each tap is timed on
# the router's own extraction, delayed or hastened by matching buffers
# toward the slices' register mean, and the changed nets are placed, routed
# and extracted again by the router, twice.

source $::env(FLOW_DIR)/ring_stop/clock_tap_table.tcl

set_propagated_clock [all_clocks]
set extract_args [list -ext_model_file $::env(RCX_RULES) -for_timing]
extract_parasitics {*}$extract_args
tap_table "routed, extracted"

set slices [lsearch -all -inline [dict keys $::clock_taps] slice*]
if {[llength $slices] != 4} {
  error "clock routed match: [llength $slices] slice taps, not 4"
}

proc routed_match_round {target} {
  set changed 0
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
        incr changed
        if {[lindex [tap_arrival $name] 0] - $target > $gap} {
          tap_pad_remove $name
          incr changed -1
          break
        }
      } else {
        if {![tap_pad_remove $name]} {
          break
        }
        incr changed
        if {$target - [lindex [tap_arrival $name] 0] > -$gap} {
          tap_pad_add $name
          incr changed -1
          break
        }
      }
    }
  }
  return $changed
}

# The slices are first brought to the latest of them by matching buffers
# ahead of their clock pins: on the routed top of bab328f the trunk's two
# sides reached their slices' pins 29 ps apart at SS.
proc slice_match {slices} {
  set changed 0
  set latest [tcl::mathfunc::max {*}[lmap name $slices { lindex [tap_arrival $name] 0 }]]
  foreach name $slices {
    for {set step 0} {$step < $::env(CLOCK_TAP_PADS)} {incr step} {
      set gap [expr {$latest - [lindex [tap_arrival $name] 0]}]
      if {$gap < $::env(CLOCK_TAP_TOLERANCE)} {
        break
      }
      tap_pad_add $name
      incr changed
      if {[lindex [tap_arrival $name] 0] - $latest > $gap} {
        tap_pad_remove $name
        incr changed -1
        break
      }
    }
  }
  return $changed
}

follow_edits
for {set round 1} {$round <= 2} {incr round} {
  set changed [slice_match $slices]
  set target [expr {[tcl::mathop::+ {*}[lmap name $slices { lindex [tap_arrival $name] 0 }]] / [llength $slices]}]
  puts "clock routed match: round $round, $changed matching buffers at the slices, slices' mean late arrival [format %.1f $target] ps"
  incr changed [routed_match_round $target]
  puts "clock routed match: round $round, $changed matching buffers added or removed"
  if {!$changed} {
    break
  }
  # New matching buffers stand at the tap pin, off the sites, and the
  # router places only cells that it may change: their bar on changes is
  # lifted while it places and routes them.
  set pads [lmap pad [get_cells -quiet clock_pad_*] { get_name $pad }]
  foreach pad $pads {
    [[ord::get_db_block] findInst $pad] setDoNotTouch 0
  }
  set result [follow_edits -detailed -extract_args $extract_args]
  foreach pad $pads {
    [[ord::get_db_block] findInst $pad] setDoNotTouch 1
  }
  puts "clock routed match: round $round routed: $result"
  tap_table "routed, extracted, round $round"
}
global_route -end_incremental
