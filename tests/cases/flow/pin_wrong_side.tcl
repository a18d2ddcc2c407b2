# ============================================================================
# pin_wrong_side.tcl : bad case, a receive pin on the east edge
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
place_pin -pin_name rx_req_valid -layer M4 -pin_size {0.240 0.024} -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2 + 0.012}]]
write_bad
