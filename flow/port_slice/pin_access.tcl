# ============================================================================
# pin_access.tcl  Room for the top's vias onto the slice pins
# ============================================================================

source $::env(FLOW_DIR)/scripts/pin_rows.tcl

# M4 and M6 stay clear over the depth of each long-edge M5 pin. The top's
# vias onto those pins met the slice's M4 at the core edge, and a via from
# M6 needs the track inside the pin free.
foreach edge {bottom top} {
  clear_pin_access $edge M5 {M4 M6} 0.06
}
