# ============================================================================
# clock_trunk_route.tcl  Trunk routing rule before global route
# ============================================================================

set block [ord::get_db_block]

# Trunk nets
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clock_trunk_*_net [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  error "clock trunk: no trunk nets before global route"
}

# The rule is given at the clock tree step and must still be on every
# trunk net here, after the tree builder, matching and repair.
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    error "clock trunk: [$net getName] lost its routing rule before global route"
  }
  puts [format "clock trunk: %-32s rule %s" [$net getName] [$rule getName]]
}
