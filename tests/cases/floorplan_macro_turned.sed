# ============================================================================
# floorplan_macro_turned.sed  Bank 1 data macro turned away from the channel
# ============================================================================
/u_receive\.g_bank\\\[1\\\]\.u_bank\.u_data fakeram7_64x256/s/ N ;$/ FN ;/
