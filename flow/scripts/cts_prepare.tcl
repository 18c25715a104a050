# ============================================================================
# cts_prepare.tcl  SRAM clock pins off the tree, clock wire model
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins leave the net
# here and join the register tree in sram_clocks.tcl, or a tap of their
# own where a level builds its clock trunk.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram7_* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts_prepare: [llength $::sram_clocks] SRAM clock pins taken off their nets"

# Clock nets are routed on M4 to M7 with wide spacing, so the tree is
# estimated on M5 rather than with the platform's average signal wire.
set_wire_rc -clock -layer M5
