# ============================================================================
# chains_joined.tcl : bad case, scan chains 0 and 1 run as one
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]

# Chain 0 leaves scan_out[0] and goes on into chain 1's first flop
set end_net   [[$block findBTerm "scan_out\[0\]"] getNet]
set start_net [[$block findBTerm "scan_in\[1\]"] getNet]
foreach iterm [$start_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $end_net
  }
}
[$block findBTerm "scan_out\[0\]"] disconnect
write_bad
