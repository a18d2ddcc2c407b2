# ============================================================================
# handoff_lef_pin_wrong_edge.tcl : bad case, rx_req_valid on the east edge
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
set lef   [read_view klamath_mtt.lef]
set first [string first "  PIN rx_req_valid\n" $lef]
set last  [string first "  END rx_req_valid\n" $lef]
regexp {SIZE\s+(\S+)\s+BY} $lef -> width
set pin [string range $lef $first $last]
regsub {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $pin "RECT [expr {$width - 0.24}] \\1 $width \\2" pin
write_view klamath_mtt.lef [string replace $lef $first $last $pin]
