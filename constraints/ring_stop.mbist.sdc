# ============================================================================
# ring_stop.mbist.sdc  Memory test mode at 1.0 GHz
# ============================================================================

set ::sdc_mode mbist
source [file join [file dirname [info script]] ring_stop.sdc]
