# ============================================================================
# utilization_off.tcl : bad case, a core a tenth shorter
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
set core  [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMax] - [$core dy] / 10}]]
write_bad
