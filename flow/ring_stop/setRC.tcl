# ============================================================================
# setRC.tcl  Wire values, with M8 and M9 for the grid
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis. The
# resistances are the extraction rules' own; the rules hold no capacitance
# for these layers, which carry only supply straps, so M7's stands in.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.47030E-01
