# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# Each chain keeps its flops, its scan_in port and its scan_out port. Inside
# the chain, flops that share a clock leaf net follow each other, so that
# most shift paths see no clock skew and need no hold buffer. The order is
# nearest neighbour from the chain's head, staying on one leaf net until
# its flops are used up. The first and the last flop of a chain are timed
# against the ports, so both are taken from the flops whose clock arrives
# within a set window of the chain's mean arrival.

set block [ord::get_db_block]
set chains 19
set end_window 12.0

proc scan_flop {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

proc buffer_output {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

# Loads of a net through buffers: the SI pins it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[scan_flop $iterm]} {
        lappend found $iterm
      } else {
        set output [buffer_output [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc qn_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

proc clock_arrival {inst} {
  set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 964 "[$inst getName] has no clock arrival"
  }
  return $arrival
}

# Flop of a list nearest to a point among those near the mean arrival
proc end_flop {flops arrivals mean window x y} {
  set best {}
  foreach inst $flops arrival $arrivals {
    if {abs($arrival - $mean) > $window || [string match */stage1* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers left without loads, upstream first
proc remove_unloaded {buffers} {
  set removed 0
  while {[llength $buffers]} {
    set inst    [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set output  [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {[llength [$output getBTerms]]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
      set driver [[$input getFirstOutput] getInst]
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        lappend buffers $driver
      }
    }
  }
  return $removed
}

set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Present order, from the head
  set head  [$scan_in getNet]
  set loads [scan_loads $head]
  if {[llength $loads] != 1} {
    utl::error FLW 960 "scan_in\[$chain\] reaches [llength $loads] scan inputs"
  }
  set head_pin [lindex $loads 0]
  set head_net [$head_pin getNet]
  set flops {}
  set pin $head_pin
  while {1} {
    set inst [$pin getInst]
    lappend flops $inst
    set next [scan_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] > 1} {
      utl::error FLW 961 "[$inst getName] drives [llength $next] scan inputs"
    }
    if {![llength $next]} {
      break
    }
    set pin [lindex $next 0]
  }
  set last_net [[[lindex $flops end] findITerm QN] getNet]

  # Chain ends near the mean clock arrival
  set arrivals [lmap inst $flops {clock_arrival $inst}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set first [end_flop $flops $arrivals $mean $end_window {*}[centre [$head_pin getInst]]]
  if {$first eq ""} {
    set first [$head_pin getInst]
  }
  set rest_flops {}
  set rest_arrivals {}
  foreach inst $flops arrival $arrivals {
    if {$inst ne $first} {
      lappend rest_flops $inst
      lappend rest_arrivals $arrival
    }
  }
  set last [end_flop $rest_flops $rest_arrivals $mean $end_window {*}[port_centre $scan_out]]

  # New order
  set left {}
  foreach inst $flops {
    if {$inst ne $first && $inst ne $last} {
      dict set left [$inst getName] [list $inst [[[$inst findITerm CLK] getNet] getName] {*}[centre $inst]]
    }
  }
  lassign [centre $first] x y
  set leaf  [[[$first findITerm CLK] getNet] getName]
  set order [list $first]
  while {[dict size $left]} {
    set best {}
    dict for {name entry} $left {
      lassign $entry inst net flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      set cost [list [expr {$net eq $leaf ? 0 : 1}] $distance]
      if {![llength $best] || [lindex $cost 0] < [lindex $best 0] \
          || ([lindex $cost 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list {*}$cost $name]
      }
    }
    set name [lindex $best 2]
    lassign [dict get $left $name] inst leaf x y
    lappend order $inst
    dict unset left $name
  }

  # A synchronizer's first stage never ends a chain
  if {$last ne ""} {
    lappend order $last
  } else {
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      if {![string match */stage1* [[lindex $order $k] getName]]} {
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        break
      }
    }
  }

  # Old links out, new links in
  set old_buffers {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend old_buffers [[$net getFirstOutput] getInst]
    }
    $si disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }

  # Chain end: the scan_out port or its output buffer moves to the new last flop
  set end_net [$scan_out getNet]
  set end_driver [$end_net getFirstOutput]
  if {$end_driver ne "NULL" && [regexp {^(BUF|HB)} [[[$end_driver getInst] getMaster] getName]]} {
    set end_input [[$end_driver getInst] findITerm A]
    set old_end [$end_input getNet]
    $end_input disconnect
    $end_input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }

  set buffers {}
  foreach inst $old_buffers {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $inst ni $buffers} {
      lappend buffers $inst
    }
  }
  incr removed [remove_unloaded $buffers]

  set links 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    if {[[[lindex $order $k] findITerm CLK] getNet] ne [[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr links
    }
  }
  utl::info FLW 962 [format "scan chain %d: %d flops, %d links between clock leaf nets, ends %.1f and %.1f ps against a mean of %.1f ps" \
    $chain [llength $order] $links [clock_arrival [lindex $order 0]] [clock_arrival [lindex $order end]] $mean]
}
utl::info FLW 963 "scan reorder removed $removed buffers left without loads"
