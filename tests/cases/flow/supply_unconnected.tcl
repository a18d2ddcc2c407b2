# ============================================================================
# supply_unconnected.tcl : bad case, one cell's VDD pin left open
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_bad
