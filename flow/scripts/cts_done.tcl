# ============================================================================
# cts_done.tcl  Clock pin, SRAM clocks, constraints again, repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/sram_clocks.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
