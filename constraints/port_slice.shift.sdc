# ============================================================================
# port_slice.shift.sdc  Scan shift mode at 100 MHz
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] port_slice.sdc]
