# ============================================================================
# layer_rc.tcl : resistance of the M8 and M9 supply layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis (PSM-0021); these are the extraction rules' values per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cut resistances
# The technology LEF gives the cuts no resistance, so extraction counted
# every via as a short. These are the platform's per-cut values of
# setRC.tcl in ohms, V9 taken as V8. Sign-off's extraction uses the same.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
