# ============================================================================
# gate_unmatched_port.sdc  Slice constraints naming a port it lacks
# ============================================================================
source [file join [file dirname [info script]] .. .. constraints port_slice.sdc]
set_input_delay -clock fab_clk 100 [get_ports cresp_middle_valid]
