# ============================================================================
# handoff_lef_pin_removed.tcl : bad case, an abstract without rx_req_valid
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
set lef   [read_view klamath_mtt.lef]
set first [string first "  PIN rx_req_valid\n" $lef]
set last  [string first "  END rx_req_valid\n" $lef]
write_view klamath_mtt.lef [string replace $lef $first [expr {$last + 18}] ""]
