# ============================================================================
# sram_view_capacitance.sed  Enable pin capacitance changed
# ============================================================================
/pin(ce_in)/,/capacitance/s/capacitance : 0\.005/capacitance : 0.006/
