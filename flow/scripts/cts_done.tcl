# ============================================================================
# cts_done.tcl  SRAM clocks onto the tree, constraints again, repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/sram_clocks.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
