# ============================================================================
# scan_chain_broken.tcl : bad case, scan chains 3 and 7 crossed
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]

# Scan flop that a net feeds through repeaters
proc next_flop {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKBUF|CKINV)} $master] && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan flop found"
}

# 100th flop of a chain
proc chain_flop {block chain} {
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  for {set index 1} {$index < 100} {incr index} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flop
}

# The two flops swap their scan inputs
set first      [[chain_flop $block 3] findITerm SI]
set second     [[chain_flop $block 7] findITerm SI]
set first_net  [$first getNet]
set second_net [$second getNet]
$first  disconnect
$second disconnect
$first  connect $second_net
$second connect $first_net
puts "scan_chain_broken: [[$first getInst] getName] and [[$second getInst] getName] swap scan inputs"
write_bad
