# ============================================================================
# floorplan_tx_west.sed  Outgoing valid moved among the outer ring tap pins
# ============================================================================
/^ *- tx_valid /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 60000 /
