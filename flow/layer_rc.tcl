# ============================================================================
# layer_rc.tcl : supply layer and cut resistances before extraction
# ============================================================================

# The platform gives M8, M9 and V9 no resistance, which stops the power-grid
# analysis (PSM-0021). These are the kit's 0.401 ohm/sq at the 0.04 um
# minimum width, and 6.3 ohm a cut, the values that sign-off's IR analysis
# uses, so the flow's own drop reads like sign-off's.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
set_layer_rc -via   V9 -resistance 6.3e-3

# Cut resistances
# The technology LEF gives the cuts no resistance, so extraction counted
# every via as a short. These are the platform's per-cut values of
# setRC.tcl in ohms, V9 as above. Sign-off's extraction uses the same.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
