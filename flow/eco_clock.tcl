# ============================================================================
# eco_clock.tcl : clock nets split where their routed wires are slow
# ============================================================================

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
foreach net [$block getNets] {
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
