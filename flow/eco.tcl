# ============================================================================
# eco.tcl : clock edits or timing, slew and port-buffer repair on the
#           routed block, one of the two a round
# ============================================================================

# Reads the routed database of the round's start (copied as 6_0_base.odb
# with its parasitics), edits the clock tree or repairs what sign-off found
# on it, as the round's steps say (KMTT_ECO_STEPS), legalizes the new and
# resized cells and destroys the wires of the nets to be routed again. The
# result is written as 6_0_eco_placed.odb, from which flow/eco_route.tcl
# routes. The placement SDC is read first, since the routed one already
# holds port delays with reference pins, which OpenSTA cannot replace.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]

# Constraints and parasitics of the routed block
# The parasitics are sign-off's own extraction of the base database, one
# file a corner, so that the repair sees the endpoints that sign-off sees.
set ::clock_tree_built 1
source $::env(KMTT_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A cell's footprint: its master without the threshold suffix. LVT and
# SLVT views of a cell differ only in the implant layer, so a swap between
# them leaves its pins and wires as they are.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
}

# Each net's pins and their places, to find the nets that the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[footprint $inst]:[$inst getLocation]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]"
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [footprint $inst]
}

# The round's steps: split, balance and slew edit the clock tree, repair
# repairs slew, setup and hold. A round either edits the clock or repairs,
# never both: the repair then times every clock net on its routed wires.
set eco_steps $::env(KMTT_ECO_STEPS)
utl::info FLW 987 "round steps: $eco_steps"
if {"repair" in $eco_steps && ("split" in $eco_steps || "balance" in $eco_steps || "slew" in $eco_steps)} {
  utl::error FLW 988 "round steps $eco_steps: a round edits the clock or repairs, not both"
}

# The incremental global route starts before the clock edits, so that it
# routes every clock net that they create or reconnect. Started after them,
# it saw only the nets of cells that legalization then moved, and left the
# other new clock nets without guides (run 20: three split nets, one of
# them 68 um long, routed on the M1 to M3 guides of FLW-0985).
remove_fillers
global_route -start_incremental

# Clock nets with slow routed wires, and the balance of the tree
source [file join [file dirname [info script]] eco_clock.tcl]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

if {"repair" in $eco_steps} {
  # Wires of reconnected nets
  # OpenSTA keeps sign-off's RC network on a net that the repair
  # reconnects: a pin taken off the net leaves its node and the wire to it
  # behind, and a new pin or a new net has no wire. After every repair step
  # such nets get a Steiner estimate of their new wire, so that the next
  # step and the readings below time them (run 23: a slew buffer took the
  # far load of a scan flop's net, which kept 22.4 fF of its old wire; the
  # hold repair read +45.7 ps on that flop's scan path, sign-off -0.2 ps).
  # Every other net keeps sign-off's parasitics.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  proc pin_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set snapshot [$net getName] [net_pins $net]
    }
    return $snapshot
  }

  proc estimate_reconnected {step} {
    set count 0
    foreach net [get_nets -hierarchical *] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$db_net getName]
      if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $db_net]} {
        continue
      }
      est::estimate_parasitic_net $net
      incr count
    }
    sta::delays_invalid
    set ::pins_before [pin_snapshot]
    utl::info FLW 989 "$step: $count reconnected or new nets given estimated wires"
  }

  set pins_before [pin_snapshot]

  # Scan output buffers
  # A chain whose last flop drives its scan_out port directly gets a buffer
  # at the port, as every other output has.
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net    [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      continue
    }
    set name   [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set output [odb::dbNet_create $block "${name}_buffered"]
    set box    [$bterm getBBox]
    $buffer setLocation [expr {[$box xMin] - 500}] [expr {[$box yMin] + 1000}]
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    utl::info FLW 970 "[$bterm getName]: output buffer added"
  }
  global_connect

  # Slew, then setup and hold
  # The margins cover the difference between a reconnected net's estimated
  # and routed wire (run 13, before the estimates: the repair read +5.2 ps
  # of setup and +5 ps of hold, sign-off then -7.2 ps and -4.4 ps). The
  # clock nets are all routed and extracted here, since the clock edits
  # were routed in a round of their own (run 20: a clock leaf split in the
  # same round as the hold repair reached its flops 29.5 ps later than the
  # repair saw, against 12 ps of margin).
  set setup_margin [expr {[info exists ::env(KMTT_ECO_SETUP_MARGIN)] ? $::env(KMTT_ECO_SETUP_MARGIN) : 5}]
  set hold_margin  [expr {[info exists ::env(KMTT_ECO_HOLD_MARGIN)] ? $::env(KMTT_ECO_HOLD_MARGIN) : 5}]
  utl::info FLW 973 "repair margins: setup $setup_margin ps, hold $hold_margin ps"
  repair_design -slew_margin 10
  estimate_reconnected "slew repair"

  # Setup repair by cell size and threshold only
  # A resized cell keeps its nets and their parasitics. A pin swap, a new or
  # removed buffer or a clone reconnects a net inside the repair, which
  # then times it without its wire (run 20: a swapped pin hid 72 ps of
  # routed wire, the repair read +16.0 ps, sign-off -35.2 ps).
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  estimate_reconnected "setup repair"

  # Hold repair
  # A hold buffer's new net is timed without its wire in the pass that
  # inserts it. The pass is repeated on the estimated wires until the worst
  # hold slack reads at least the margin, at most three times.
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    estimate_reconnected "hold repair pass $pass"
    set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 990 [format "hold repair pass %d: worst hold slack %.1f ps on estimated wires" $pass $worst_hold]
    if {$worst_hold >= $hold_margin - 0.05} {
      break
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
# Supplies of the new clock buffers
global_connect

# Only new and resized cells move in legalization
# Each keeps one free site on either side, so that the router reaches
# its pins without touching the routed neighbours' wires.
set locked {}
set moved  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moved $name
  }
}
utl::info FLW 972 "[llength $moved] new or resized cells to legalize"
if {[llength $moved]} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  lappend changed $net
}

# Wires of the signal nets on the neighbours of moved cells
# A new cell beside a routed flop can leave one of the flop's pins without
# an access point for a wire that stays (run 14: DRT-1231 on a scan-enable
# pin beside a hold buffer). Those nets are routed again as well. Clock
# nets keep their wires, since their delay is balanced on them.
set neighbour_gap 500
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set neighbours {}
foreach name $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $neighbour_gap || [$obox xMin] > [$box xMax] + $neighbour_gap} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set neighbours [$net getName] $net
    }
  }
}
set extra 0
foreach net $changed {
  dict unset neighbours [$net getName]
}
foreach net [dict values $neighbours] {
  lappend changed $net
  incr extra
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "[llength $changed] nets changed and are routed again, $extra of them on neighbours of moved cells"
global_route -end_incremental

# Guides of local nets
# The incremental global route gives no guide to a new net whose pins all
# lie in one global-route cell, and the detailed router leaves a net
# without guides unrouted and unreported (run 15: four delay buffers'
# nets, found open by sign-off's lvs). Such a net gets guides on M1 to M3
# over the cells that hold its pins.
set tech      [[ord::get_db] getTech]
set grid      [$block getGCellGrid]
set grid_x    [$grid getGridX]
set grid_y    [$grid getGridY]
set guide_layers {M1 M2 M3}

proc cell_floor {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      break
    }
    set low $line
  }
  return $low
}

proc cell_ceiling {lines value} {
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return [lindex $lines end]
}

set local_nets 0
foreach net $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2 || [llength [$net getGuides]] > 0} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::Rect]
  $rect init [cell_floor $grid_x $x0] [cell_floor $grid_y $y0] [cell_ceiling $grid_x $x1] [cell_ceiling $grid_y $y1]
  for {set index 0} {$index < [llength $guide_layers]} {incr index} {
    set layer [$tech findLayer [lindex $guide_layers $index]]
    set above [$tech findLayer [lindex $guide_layers [expr {min($index + 1, [llength $guide_layers] - 1)}]]]
    set guide [odb::dbGuide_create $net $layer $above $rect 0]
    if {$index == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
  utl::info FLW 985 "[$net getName]: no global-route guide, guides on [join $guide_layers {, }] over [$rect dx] x [$rect dy] nm"
  incr local_nets
}
utl::info FLW 986 "$local_nets local nets given guides"

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_placed.sdc
