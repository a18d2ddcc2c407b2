# ============================================================================
# eco_clock.tcl : clock repairs on the routed tree, by round
# ============================================================================

# Sourced by flow/eco.tcl, which sets eco_steps from the round's steps.

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
# A clock net whose routed wire delays a load by more than the set limit,
# or leaves it a slew over the set limit, at the slow corner, gets a
# BUFx12f at the centre of those loads, which then hang on the new
# buffer's net. The estimate that the tree was built on follows a Steiner
# tree, while the router may take a longer way, so only the routed
# parasitics show these nets.
set split_wire_delay 25.0
set split_slew       70.0
set split_master     [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_pin {iterm} {
  set pin [sta::find_pin [clock_pin_name $iterm]]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 975 "no timing pin for [clock_pin_name $iterm]"
  }
  return $pin
}

proc clock_pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

sta::worst_slack_cmd max
set splits {}
if {"split" ni $eco_steps} {
  set split_nets {}
} else {
  set split_nets [$block getNets]
}
foreach net $split_nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set driver_arrival [get_property [clock_pin $driver] arrival_max_rise]
  if {![string is double -strict $driver_arrival]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin     [clock_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    set slew    [get_property $pin slew_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$arrival - $driver_arrival > $split_wire_delay || $slew > $split_slew} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend splits [list $net $far]
  }
}

set count 0
foreach split $splits {
  lassign $split net far
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [clock_pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name   "clkeco_[incr count]"
  set buffer [odb::dbInst_create $block $split_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  utl::info FLW 976 "[$net getName]: [llength $far] loads moved to $name"
}
utl::info FLW 977 "$count clock nets split"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# A leaf driver of clk whose sinks all arrive more than the skew goal
# before the latest sink gets a BUFx4f delay buffer (about 29 ps at the
# slow corner) ahead of it, if its latest sink then stays a margin below
# the latest sink of the tree. The skew goal leaves 4 ps of the 80 ps
# target for the new wires.
set skew_goal      76.0
set delay_estimate 29.0
set delay_margin   3.0
set delay_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}

proc clock_output {inst} {
  foreach name {GCLK Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Leaf drivers below the clk port, each with the sinks on its own net
proc clock_leaves {} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[clock_sink $iterm]} {
        lappend sinks $iterm
        continue
      }
      set output [clock_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $sinks] && $driver ne "NULL"} {
      lappend leaves [list [$driver getInst] $sinks]
    }
  }
  return $leaves
}

if {"balance" in $eco_steps} {
  sta::worst_slack_cmd max
  set leaves [clock_leaves]
  set latest -1e9
  set earliest 1e9
  foreach leaf $leaves {
    foreach sink [lindex $leaf 1] {
      set arrival [get_property [clock_pin $sink] arrival_max_rise]
      set latest   [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  utl::info FLW 978 [format "clk before balance: %d leaf drivers, sinks %.1f to %.1f ps at the slow corner" \
    [llength $leaves] $earliest $latest]
  set delays 0
  foreach leaf $leaves {
    lassign $leaf driver sinks
    set arrivals [lsort -real [lmap sink $sinks {get_property [clock_pin $sink] arrival_max_rise}]]
    set low  [lindex $arrivals 0]
    set high [lindex $arrivals end]
    if {$low >= $latest - $skew_goal || $high + $delay_estimate > $latest - $delay_margin} {
      continue
    }
    set input  [clock_input $driver]
    set net    [$input getNet]
    set name   "clkecodly_[incr delays]"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    lassign [clock_pin_centre $input] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    utl::info FLW 979 [format "%s: %d sinks %.1f to %.1f ps, delayed by %s" \
      [$driver getName] [llength $sinks] $low $high $name]
  }
  utl::info FLW 980 "$delays clock leaf drivers delayed"

  # Leaf buffers whose sinks see more than the slew goal at the slow
  # corner, for the 60 ps limit at TT. Where the sinks lie far from their
  # driver, the slew is the wire's and a larger driver barely helps (run
  # 15: BUFx12f to BUFx16f took 62.7 ps to 62.5 ps at TT, over a 30 um
  # wire). Such a leaf gets a BUFx12f at the centre of its sinks, if its
  # latest sink then stays a margin below the latest sink of the tree;
  # a leaf whose sinks lie near it gets the next larger size. Both come
  # after the delays, which were chosen on sign-off's parasitics.
  set slew_goal       55.0
  set far_distance    15000
  set split_estimate  25.0
  set size_steps {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set resizes {}
  set slew_splits {}
  foreach leaf $leaves {
    lassign $leaf driver sinks
    set step [lsearch -exact $size_steps [[$driver getMaster] getName]]
    if {$step < 0} {
      continue
    }
    set slew [tcl::mathfunc::max {*}[lmap sink $sinks {get_property [clock_pin $sink] slew_max_rise}]]
    if {$slew <= $slew_goal} {
      continue
    }
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {get_property [clock_pin $sink] arrival_max_rise}]]
    lassign [clock_pin_centre [clock_output $driver]] dx dy
    set distance 0
    foreach sink $sinks {
      lassign [clock_pin_centre $sink] x y
      set distance [expr {max($distance, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$distance > $far_distance && $high + $split_estimate <= $latest - $delay_margin} {
      utl::info FLW 983 [format "%s: %d sinks up to %.1f ps of slew, %.1f um away, split" \
        [$driver getName] [llength $sinks] $slew [expr {$distance / 1000.0}]]
      lappend slew_splits [list $driver $sinks]
      continue
    }
    if {$step == [llength $size_steps] - 1} {
      continue
    }
    set larger [lindex $size_steps [expr {$step + 1}]]
    utl::info FLW 981 [format "%s: %d sinks up to %.1f ps of slew, %s" [$driver getName] [llength $sinks] $slew $larger]
    lappend resizes [list $driver $larger]
  }
  set count 0
  foreach entry $slew_splits {
    lassign $entry driver sinks
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [clock_pin_centre $sink] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name   "clkecoslw_[incr count]"
    set buffer [odb::dbInst_create $block $split_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[clock_output $driver] getNet]
    [$buffer findITerm Y] connect $output
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
  }
  utl::info FLW 984 "[llength $slew_splits] clock leaves split for slew"
  foreach entry $resizes {
    lassign $entry driver larger
    $driver swapMaster [[ord::get_db] findMaster $larger]
  }
  utl::info FLW 982 "[llength $resizes] clock leaf buffers resized"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# After the repair round, a leaf whose flops still see more than the
# clock-pin slew limit (60 ps at TT) read at the slow corner, where slews
# are higher, and lie far from their driver, gets a BUFx12f at the
# centre of its flops. The split's delay is taken as the buffer's 25 ps
# less the wire delay from the driver to the latest flop, which the new
# buffer takes off the driver's net (run 28: a leaf of 7 flops 34 um from
# its BUFx16f, 18.3 ps of wire, 62.3 ps of slew at SS and 60.1 ps at TT,
# which the balance step could only resize on its 25 ps estimate).
if {"slew" in $eco_steps} {
  sta::worst_slack_cmd max
  set slew_limit     60.0
  set far_distance   15000
  set buffer_delay   25.0
  set split_margin   3.0
  set leaves [clock_leaves]
  set latest -1e9
  foreach leaf $leaves {
    foreach sink [lindex $leaf 1] {
      set latest [expr {max($latest, [get_property [clock_pin $sink] arrival_max_rise])}]
    }
  }
  set count 0
  foreach leaf $leaves {
    lassign $leaf driver sinks
    set slew [tcl::mathfunc::max {*}[lmap sink $sinks {get_property [clock_pin $sink] slew_max_rise}]]
    if {$slew <= $slew_limit} {
      continue
    }
    set output [clock_output $driver]
    set start  [get_property [clock_pin $output] arrival_max_rise]
    set high   [tcl::mathfunc::max {*}[lmap sink $sinks {get_property [clock_pin $sink] arrival_max_rise}]]
    lassign [clock_pin_centre $output] dx dy
    set distance 0
    set sum_x    0.0
    set sum_y    0.0
    foreach sink $sinks {
      lassign [clock_pin_centre $sink] x y
      set distance [expr {max($distance, abs($x - $dx) + abs($y - $dy))}]
      set sum_x    [expr {$sum_x + $x}]
      set sum_y    [expr {$sum_y + $y}]
    }
    set estimate [expr {$buffer_delay - ($high - $start)}]
    if {$distance <= $far_distance || $high + $estimate > $latest - $split_margin} {
      utl::warn FLW 992 [format "%s: %d flops up to %.1f ps of slew, %.1f um away, not split" \
        [$driver getName] [llength $sinks] $slew [expr {$distance / 1000.0}]]
      continue
    }
    utl::info FLW 991 [format "%s: %d flops up to %.1f ps of slew, %.1f um away, %.1f ps of wire, split" \
      [$driver getName] [llength $sinks] $slew [expr {$distance / 1000.0}] [expr {$high - $start}]]
    set name   "clkecoslew_[incr count]"
    set buffer [odb::dbInst_create $block $split_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
  }
  utl::info FLW 993 "$count clock leaves split for slew after the repair"
}
