# ============================================================================
# slvt_over.tcl : bad case, a third of the cells in SLVT
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
set db    [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[incr index] % 3 || ![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} {
    continue
  }
  set slvt [$db findMaster [string range $name 0 end-1]SL]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
  }
}
write_bad
