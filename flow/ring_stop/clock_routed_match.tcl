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

# The router's extraction reads the trunk's long wires shorter than
# sign-off's does. On the top with the queue heads held in the column
# (run H1 of the Top Corner Routing run record), the arrivals at the
# taps, timed from sign-off's parasitics in one session with the flow's,
# came later by 22 to 26 ps at the west slices' pins, 11 to 14 ps at the
# east ones, 14 to 18 ps at the end taps, 4 to 8 ps at the spine taps,
# 4 to 5 ps at the clockwise SRAM taps and within 2 ps elsewhere, at both
# SS and FF (the wires' share, which the corner does not change). Each tap
# is matched on its arrival plus that difference (CLOCK_TAP_BIAS, in ps),
# so that the taps meet as sign-off reads them.
set ::clock_tap_bias {}
if {[info exists ::env(CLOCK_TAP_BIAS)]} {
  set ::clock_tap_bias $::env(CLOCK_TAP_BIAS)
}
proc signoff_arrival {name} {
  set arrival [tap_arrival $name]
  set bias 0.0
  foreach {pattern value} $::clock_tap_bias {
    if {[string match $pattern $name]} {
      set bias $value
      break
    }
  }
  lset arrival 0 [expr {[lindex $arrival 0] + $bias}]
  return $arrival
}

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
      set gap [expr {$target - [lindex [signoff_arrival $name] 0]}]
      if {abs($gap) < $::env(CLOCK_TAP_TOLERANCE)} {
        break
      }
      if {$gap > 0} {
        tap_pad_add $name
        incr changed
        if {[lindex [signoff_arrival $name] 0] - $target > $gap} {
          tap_pad_remove $name
          incr changed -1
          break
        }
      } else {
        if {![tap_pad_remove $name]} {
          break
        }
        incr changed
        if {$target - [lindex [signoff_arrival $name] 0] > -$gap} {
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
  set latest [tcl::mathfunc::max {*}[lmap name $slices { lindex [signoff_arrival $name] 0 }]]
  foreach name $slices {
    for {set step 0} {$step < $::env(CLOCK_TAP_PADS)} {incr step} {
      set gap [expr {$latest - [lindex [signoff_arrival $name] 0]}]
      if {$gap < $::env(CLOCK_TAP_TOLERANCE)} {
        break
      }
      tap_pad_add $name
      incr changed
      if {[lindex [signoff_arrival $name] 0] - $latest > $gap} {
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
  set target [expr {[tcl::mathop::+ {*}[lmap name $slices { lindex [signoff_arrival $name] 0 }]] / [llength $slices]}]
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

# The routed repair that follows times the slices' own checks at their
# input pins with the clock that sign-off reads at their clock pins, which
# comes later than the router's extraction gives it (CLOCK_SLICE_LATE, ps,
# at SS and FF for each slice). A later clock at a slice's pin eases setup
# there and tightens hold, so the hold uncertainty at the pin is raised by
# the fast corner's difference and the setup uncertainty lowered by the
# slow corner's, less 5 ps. The constraints' own uncertainties are 30 ps
# for setup and 10 ps for hold.
if {[info exists ::env(CLOCK_SLICE_LATE)]} {
  foreach {slice slow fast} $::env(CLOCK_SLICE_LATE) {
    set pin [get_pins "g_slice\\\[$slice\\\].u_slice/fab_clk"]
    set setup [expr {max(0.0, 30.0 - ($slow - 5.0))}]
    set hold  [expr {10.0 + $fast}]
    set_clock_uncertainty -setup $setup $pin
    set_clock_uncertainty -hold $hold $pin
    puts [format "clock routed match: slice %d clock pin uncertainty %.1f ps setup, %.1f ps hold" $slice $setup $hold]
  }
}
