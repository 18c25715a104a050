# ============================================================================
# clock_taps.tcl  Tap delays matched below the trunk, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]

source $::env(FLOW_DIR)/ring_stop/clock_tap_table.tcl

estimate_parasitics -placement
tap_table "before matching"

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

# Every tap is delayed to the latest one by buffers ahead of its pin, each
# put in at the pin and timed before the next. A buffer that would
# overshoot by more than it closes is left out.
set target [tcl::mathfunc::max {*}[lmap name [dict keys $::clock_taps] { lindex [tap_arrival $name] 0 }]]
foreach name [lsort [dict keys $::clock_taps]] {
  lassign [dict get $::clock_taps $name] kind pin_name
  for {set step 0} {$step < $::env(CLOCK_TAP_PADS)} {incr step} {
    set gap [expr {$target - [lindex [tap_arrival $name] 0]}]
    if {$gap < $::env(CLOCK_TAP_TOLERANCE)} {
      break
    }
    set box [[[ord::get_db_block] findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [$pad_master getName] -load_pins [list $pin_name] -location [list $x $y] \
      -buffer_name clock_pad_${name}_$step -net_name clock_pad_${name}_${step}_net
    estimate_parasitics -placement
    if {[lindex [tap_arrival $name] 0] - $target > $gap} {
      set pad [lindex [get_cells -quiet clock_pad_${name}_$step*] 0]
      if {$pad eq ""} {
        error "clock taps: pad $step of $name not found"
      }
      remove_buffers [get_name $pad]
      estimate_parasitics -placement
      break
    }
  }
}
puts "clock taps: target late arrival [format %.1f $target] ps"
tap_table "after matching"

# Later repair must neither size nor remove the trunk, taps and pads.
foreach cell [concat $::clock_trunk_cells [lmap pad [get_cells -quiet clock_pad_*] { get_name $pad }]] {
  set_dont_touch $cell
}
detailed_placement

source $::env(FLOW_DIR)/scripts/cts_repair.tcl
tap_table "after repair"
