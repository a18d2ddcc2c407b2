# ============================================================================
# layer_rc.tcl : resistance of the M8, M9 and V9 supply layers
# ============================================================================

# The platform gives M8, M9 and V9 no resistance, which stops the power-grid
# analysis (PSM-0021). These are the kit's 0.401 ohm/sq at the 0.04 um
# minimum width, and 6.3 ohm a cut, the values that sign-off's IR analysis
# uses, so the flow's own drop reads like sign-off's.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
set_layer_rc -via   V9 -resistance 6.3e-3
