# ============================================================================
# tapcell.tcl  Well taps and row ends
# ============================================================================

# Taps every 25 um along each row, staggered between rows, keep every cell
# within the kit's 30 um of a tap. Rows stop 0.54 um (ten sites, two rows)
# beside a macro, the same keep-out as the macro placement's halo.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.54 \
  -halo_width_y 0.54
