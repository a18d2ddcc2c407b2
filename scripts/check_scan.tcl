# ============================================================================
# check_scan.tcl : scan chains traced from scan_in to scan_out
# ============================================================================

set chain_count 19
set ring_chain  18
set chain_limit 500

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  fail: $message"
}

if {![info exists ::env(KMTT_ODB)] || ![file exists $::env(KMTT_ODB)]} {
  puts "check_scan: FAIL, no database (KMTT_ODB)"
  exit 1
}
read_db $::env(KMTT_ODB)
set block [ord::get_db_block]

# Buffers, inverters and delay cells pass a scan or clock signal on
proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# Clock port that reaches a clock pin through the tree and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return "$master [$inst getName]"
    }
  }
  return "too deep"
}

# Next scan flop (or the scan_out port) on a net, through repeaters
proc next_link {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Every flop is a scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] ""
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}

# Chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net     [$scan_in getNet]
  set flops   {}
  set domains {}
  set end     ""
  while {1} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      fail "chain $chain forks or breaks after [llength $flops] flops: $links"
      break
    }
    lassign [lindex $links 0] kind name
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain reaches $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name] ne ""} {
      fail "flop $name lies on chains [dict get $scan_flops $name] and $chain"
      break
    }
    dict set scan_flops $name $chain
    lappend flops $name
    set inst [$block findInst $name]
    dict incr domains [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name, whose QN is unconnected"
      break
    }
  }
  set count [llength $flops]
  puts [format "chain %2d: %4d flops, clocks %s, %s to %s" $chain $count $domains "scan_in\[$chain\]" $end]
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end, not scan_out\[$chain\]"
  }
  if {$count > $chain_limit} {
    fail "chain $chain has $count flops, over $chain_limit"
  }
  set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  if {[dict keys $domains] ne [list $wanted]} {
    fail "chain $chain is clocked by [dict keys $domains], not by $wanted alone"
  }
  if {$count && [string match */stage1* [lindex $flops end]]} {
    fail "chain $chain ends on a synchronizer's first stage, [lindex $flops end]"
  }
}

# Every scan flop on a chain
set loose [lmap {name chain} $scan_flops {expr {$chain eq "" ? $name : [continue]}}]
if {[llength $loose]} {
  fail "[llength $loose] scan flops lie on no chain, such as [lrange $loose 0 2]"
}
puts "scan flops: [dict size $scan_flops], on no chain: [llength $loose]"

if {[llength $failures]} {
  puts "check_scan: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_scan: PASS"
