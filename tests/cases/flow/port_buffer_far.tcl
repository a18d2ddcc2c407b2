# ============================================================================
# port_buffer_far.tcl : bad case, a port buffer in the core's centre
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
set core  [$block getCoreArea]
set net   [[$block findBTerm tx_rsp_valid] getNet]
set inst  [[lindex [$net getITerms] 0] getInst]
$inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
write_bad
