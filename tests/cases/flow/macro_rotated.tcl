# ============================================================================
# macro_rotated.tcl : bad case, a way 0 macro turned away from C1
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {bank\D{0,2}0.*(data|way)\D{0,2}0} [$inst getName]]} {
    set before [$inst getBBox]
    set x      [$before xMin]
    set y      [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    lassign [$inst getLocation] origin_x origin_y
    set after [$inst getBBox]
    $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    $inst setPlacementStatus FIRM
    break
  }
}
write_bad
