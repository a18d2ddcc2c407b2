# ============================================================================
# keepout_intruder.tcl : bad case, a cell inside a macro's keep-out
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro xMax] + 54}] [expr {[$macro yMin] + 1080}]
    break
  }
}
write_bad
