# ============================================================================
# legalize.tcl  Repaired top placement onto legal sites
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The regions hold their registers and input cones through global
# placement. The legalizer and the tree builder keep every cell that is not
# a member out of a region, inclusive or not: on the layout of f4d19c5 each
# leaf buffer of the queue heads' gated clocks stood on the head region's
# edge, 5 to 22 um from its sinks, while the region's cells filled a sixth
# of it, and one leaf missed sign-off's clock slew limit. Once the members
# are placed, the regions are dropped, so that repair buffers and the
# clock tree may stand beside their loads; legalizing moves the members
# only locally.
set dropped 0
foreach group [$block getGroups] {
  incr dropped [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
set regions [llength [$block getRegions]]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions dropped after global placement: $regions, with $dropped members"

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
