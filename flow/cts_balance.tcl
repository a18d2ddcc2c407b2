# ============================================================================
# cts_balance.tcl : clock buffer sizes, macro taps and branch balance
# ============================================================================

# After the build, each clock buffer is sized by its load. Each macro clock
# pin then gets a buffer of its own. Units (the macros' buffers and the
# clock gates) are moved onto the tree net whose arrival clocks their sinks
# at the registers' median, the macros a set lead ahead. A move stays
# within a set distance of the new net's driver and adds few loads to any
# one net. A unit that no net can serve and that is early gets a delay
# buffer ahead of it. The timing is read again after each pass.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set ::kmtt_clock_reach     [expr {25.0 * $dbu}]
set ::kmtt_macro_reach     [expr {50.0 * $dbu}]
set ::kmtt_clock_tolerance 10.0
set ::kmtt_macro_lead      20.0
set ::kmtt_loads_per_net   2
set ::kmtt_move_window     80.0
set ::kmtt_balance_passes  6
set ::kmtt_delay_buffer    BUFx4f_ASAP7_75t_L
set ::kmtt_delay_step      15.0

proc clock_buffer_master {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc clock_gate_master {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[clock_gate_master $inst] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[clock_gate_master $inst] ? "GCLK" : "Y"}]]
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [sta::find_pin $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 950 "$name has no clock arrival"
  }
  return $arrival
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}

# Clock sinks below an instance's output
proc sinks_below {inst} {
  set sinks {}
  set nets  [list [[clock_output $inst] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[clock_buffer_master $load] || [clock_gate_master $load]} {
        set output [[clock_output $load] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Free tree of the core clock
# Buffers reached from the clk port through buffers alone. The builder's
# dummy loads have no output net and are left out.
proc free_tree {} {
  set buffers {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_buffer_master $inst]} {
        set output [[clock_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
  }
  return $buffers
}

# Clock buffer sizes by load
# BUFx12f is as fast as BUFx16f up to 40 fF at SS (41.4 against 41.1 ps)
# and faster below, BUFx16f serves up to 80 fF and BUFx24 above. The load
# is the estimated net capacitance at the slow corner. The tree's buffers
# and gates are SLVT: in LVT the free registers' median alone was 331.6 ps
# at SS, which left no room under the 350 ps cap. They are under 2% of
# the cells.
set size_steps {
  40.0 BUFx12f_ASAP7_75t_SL
  80.0 BUFx16f_ASAP7_75t_SL
  1e9  BUFx24_ASAP7_75t_SL
}
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
proc size_clock_buffers {steps} {
  set scene [sta::cmd_scene]
  set sizes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match clkdly_* [$inst getName]]} {
      continue
    }
    set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e15}]
    foreach {limit name} $steps {
      if {$load <= $limit} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $name} {
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
    dict incr sizes $name
  }
  return $sizes
}
utl::info FLW 954 "clock buffers by load: [size_clock_buffers $size_steps]"
estimate_parasitics -placement
sta::worst_slack_cmd max

# Macro clock buffers
# Each macro clock pin (25 fF) gets a BUFx12f of its own beside it, so
# that its load does not slow a shared branch. The buffer starts on the
# input net of the nearest leaf buffer and is balanced below.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
proc free_leaves {} {
  set leaves {}
  foreach inst [free_tree] {
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_sink $iterm]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}
set leaves [free_leaves]

set ::kmtt_macro_buffers {}
foreach entry $::kmtt_macro_clocks {
  set name   [lindex $entry 0]
  set macro  [$block findInst $name]
  set pin    [$macro findITerm clk]
  set box    [$pin getBBox]
  set x      [expr {[$box xMin] - 2 * $dbu}]
  set y      [$box yMin]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clkbuf"]
  set net    [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set best {}
  foreach leaf $leaves {
    lassign [pin_centre [clock_input $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  [$buffer findITerm A] connect [[clock_input [lindex $best 1]] getNet]
  lappend ::kmtt_macro_buffers $buffer
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

# Clock gates of the core clock
set ::kmtt_clock_gates {}
foreach inst [$block getInsts] {
  if {![clock_gate_master $inst]} {
    continue
  }
  set input [[clock_input $inst] getNet]
  if {$input ne "NULL" && "clk" in [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_name $clock}]} {
    lappend ::kmtt_clock_gates $inst
  }
}

# Target arrival
# The median arrival of the registers on free leaf buffers, which the
# builder balanced among themselves, read once before the moves.
proc clock_target {} {
  set arrivals {}
  foreach unit [free_leaves] {
    foreach sink [sinks_below $unit] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend arrivals [pin_arrival $sink]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Delay buffer ahead of a unit
proc delay_unit {unit} {
  set block  [ord::get_db_block]
  set input  [clock_input $unit]
  set net    [$input getNet]
  set name   "clkdly_[incr ::kmtt_delay_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::kmtt_delay_buffer] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  lassign [pin_centre $input] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
  return $buffer
}

# Long leaf nets split
# A gate whose registers spread along a strip (the miss queue's answer
# registers, 30 to 169 um in x) leaves a few sinks far from their leaf
# buffer, where the slew rises past the limit. Sinks more than a set
# distance from the driver get a BUFx12f of their own at their centre.
set split_distance [expr {40.0 * $dbu}]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [pin_centre $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $split_distance} {
        lappend far $iterm
      }
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # The split buffer hangs beside the leaf's driver, from the net that
  # feeds it, so that the far sinks keep their number of stages. Below a
  # gate it can only follow the gate.
  set driver_inst [[$net getFirstOutput] getInst]
  set source_net  $net
  if {[clock_buffer_master $driver_inst]} {
    set source_net [[clock_input $driver_inst] getNet]
  }
  set name   "clksplit_[incr splits]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
}
utl::info FLW 956 "$splits leaf nets split for distant sinks"
estimate_parasitics -placement

# Balancing passes
set delay_buffers {}
set added {}
set ::kmtt_delay_count 0
for {set pass 1} {$pass <= $::kmtt_balance_passes} {incr pass} {
  set free   [free_tree]
  set target [clock_target]
  set units  [concat $::kmtt_macro_buffers $::kmtt_clock_gates]
  utl::info FLW 951 [format "pass %d: clock target %.1f ps at the slow corner, macros %.1f ps earlier" $pass $target $::kmtt_macro_lead]

  # Anchors: input pins of free buffers that are not units, placed at the
  # driver of their net, since a new load's wire runs from there
  set anchors {}
  foreach inst $free {
    if {$inst ni $units && $inst ni $delay_buffers} {
      set input  [clock_input $inst]
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend anchors [list $input [pin_arrival $input] {*}[pin_centre $driver]]
      }
    }
  }

  set moves 0
  set delays 0
  foreach unit $units {
    set input [clock_input $unit]
    set sinks [sinks_below $unit]
    if {![llength $sinks]} {
      continue
    }
    set arrival [pin_arrival $input]
    set below   [expr {[mean [lmap sink $sinks {pin_arrival $sink}]] - $arrival}]
    set wanted  $target
    if {$unit in $::kmtt_macro_buffers} {
      set wanted [expr {$target - $::kmtt_macro_lead}]
    }
    set error [expr {$arrival + $below - $wanted}]
    if {abs($error) <= $::kmtt_clock_tolerance} {
      continue
    }
    lassign [pin_centre $input] unit_x unit_y
    set best {}
    foreach anchor $anchors {
      lassign $anchor pin anchor_arrival anchor_x anchor_y
      set net [$pin getNet]
      set distance [expr {abs($anchor_x - $unit_x) + abs($anchor_y - $unit_y)}]
      set reach [expr {$unit in $::kmtt_macro_buffers ? $::kmtt_macro_reach : $::kmtt_clock_reach}]
      if {$distance > $reach || $net eq [$input getNet]} {
        continue
      }
      if {abs($anchor_arrival - $arrival) > $::kmtt_move_window} {
        continue
      }
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::kmtt_loads_per_net} {
        continue
      }
      set miss [expr {abs($anchor_arrival + $below - $wanted)}]
      set cost [expr {$miss + 0.2 * $distance / $dbu}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $miss $net]
      }
    }
    if {[llength $best] && [lindex $best 1] <= abs($error) - $::kmtt_clock_tolerance / 2} {
      set net [lindex $best 2]
      $input disconnect
      $input connect $net
      dict incr added [$net getName]
      incr moves
    } elseif {$error < -$::kmtt_delay_step} {
      lappend delay_buffers [delay_unit $unit]
      incr delays
    }
  }

  estimate_parasitics -placement
  size_clock_buffers $size_steps
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  utl::info FLW 952 "clock balancing pass $pass: $moves moves, $delays delay buffers"
  if {$moves == 0 && $delays == 0} {
    break
  }
}

# Nets left without loads by the moves
foreach inst [free_tree] {
  set net [[clock_output $inst] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    utl::info FLW 953 "removing unloaded clock buffer [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

detailed_placement
estimate_parasitics -placement
