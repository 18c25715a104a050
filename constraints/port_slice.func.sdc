# ============================================================================
# port_slice.func.sdc  Functional mode at 1.0 GHz
# ============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] port_slice.sdc]
