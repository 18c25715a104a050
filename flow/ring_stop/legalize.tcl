# ============================================================================
# legalize.tcl  Repaired top placement onto legal sites
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Legalizing
# ----------------------------------------------------------------------------

# Repair drops its buffers on the straight line from driver to load, which
# on the strip often crosses a slice or a queue SRAM. Left there, the
# congestion estimate routes their nets through blocked area, so the top's
# cells are legalized before the reports and the DEF.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      incr covered
      break
    }
  }
}
puts "Cells over slices and SRAMs before legalizing: $covered"

detailed_placement
estimate_parasitics -placement

# Legalized buffers drive longer wires, so the paths are repaired once more
# and the new buffers legalized.
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
