# ============================================================================
# outline.tcl  Strip outline around the slices
# ============================================================================

source $::env(FLOW_DIR)/ring_stop/plan.tcl

set grid 0.432
set off  [expr {fmod($slice_width, $grid)}]
if {abs($off - $grid / 2) > 0.0005} {
  error "slice width $slice_width is not 0.216 um over a multiple of $grid um"
}

puts [format "Strip outline: %.3f x %.3f um, %.2f to 1" $strip_length $strip_height [expr {$strip_length / $strip_height}]]
set ::env(DIE_AREA)  [list 0 0 $strip_length $strip_height]
set ::env(CORE_AREA) [list 0 0 $strip_length $strip_height]
