# ============================================================================
# final_report.tcl  Final timing and the taps' arrival on routed wires
# ============================================================================

source $::env(FLOW_DIR)/scripts/final_timing.tcl
source $::env(FLOW_DIR)/ring_stop/clock_tap_table.tcl
tap_table "routed, extracted"
