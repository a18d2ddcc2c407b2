# ============================================================================
# check_floorplan.tcl : outline, macros, keep-outs, pins, port buffers, layers
# ============================================================================

#                     target   tolerance
set utilization_pct   52.0     ;# at the floorplan
set utilization_tol   1.0
set aspect_ratio      1.6
set aspect_tol        0.016
set macro_halo        1.0
set port_buffer_reach 10.0     ;# um from its pin
set signal_top_layer  M7
set supply_layers     {M8 M9}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  fail: $message"
}

foreach variable {KMTT_ODB KMTT_STAGE KMTT_CONFIG} {
  if {![info exists ::env($variable)]} {
    puts "check_floorplan: FAIL, $variable is not set"
    exit 1
  }
}
if {![file exists $::env(KMTT_ODB)] || ![file exists $::env(KMTT_CONFIG)]} {
  puts "check_floorplan: FAIL, missing $::env(KMTT_ODB) or $::env(KMTT_CONFIG)"
  exit 1
}
read_db $::env(KMTT_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
puts [format "outline: core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - $aspect_ratio) > $aspect_tol} {
  fail [format "core aspect %.3f is not %.1f:1" $aspect $aspect_ratio]
}

if {$::env(KMTT_STAGE) eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  puts [format "utilization at the floorplan: %.2f %% (cells and macros over the core)" $utilization]
  if {abs($utilization - $utilization_pct) > $utilization_tol} {
    fail [format "utilization %.2f %% is not %.0f %%" $utilization $utilization_pct]
  }
} else {
  puts "utilization: judged on the floorplan database, not at stage $::env(KMTT_STAGE)"
}

# ----------------------------------------------------------------------------
# Macros: legal, inside the core, apart, pins facing their channel
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}

# Side of the macro's edge that carries its signal pins
proc pin_side {inst} {
  set box    [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum    0.0
  set count  0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {![regexp {bank\D{0,2}([01])} $name -> bank]} {
    fail "macro $name names no bank"
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict set banks $bank tag $inst
  } elseif {[regexp {(?:data|way)\D{0,2}([0-3])} [string range $name [string first bank $name] end] -> way]} {
    dict set banks $bank way$way $inst
  } else {
    fail "data macro $name names no way"
  }
}

# Macros and their keep-outs do not overlap
set halo [expr {round($macro_halo * $dbu)}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Bank 0 in the west half, bank 1 in the east half; ways 0 and 1 face the
# tag macro across C1, the tag faces them, ways 2 and 3 face the tag
# across C2.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach bank {0 1} {
  if {![dict exists $banks $bank]} {
    fail "bank $bank has no macros"
    continue
  }
  set roles [dict get $banks $bank]
  if {[llength [dict keys $roles]] != 5} {
    fail "bank $bank has macros [lsort [dict keys $roles]], not ways 0 to 3 and a tag"
    continue
  }
  set tag [dict get $roles tag]
  foreach role {tag way0 way1 way2 way3} {
    set inst [dict get $roles $role]
    set half [expr {[centre_x $inst] < $middle ? 0 : 1}]
    if {$half != $bank} {
      fail "bank $bank $role [$inst getName] lies in the other half"
    }
  }
  set toward_tag   [expr {[centre_x [dict get $roles way0]] < [centre_x $tag] ? "east" : "west"}]
  set toward_ways  [expr {$toward_tag eq "east" ? "west" : "east"}]
  foreach {role wanted} [list way0 $toward_tag way1 $toward_tag tag $toward_ways way2 $toward_ways way3 $toward_ways] {
    set inst [dict get $roles $role]
    set side [pin_side $inst]
    puts [format "bank %d %-4s %-44s %-5s pins %s" $bank $role [$inst getName] [$inst getOrient] $side]
    if {$side ne $wanted} {
      fail "bank $bank $role [$inst getName] has its pins to the $side, not the $wanted"
    }
  }
  if {([centre_x [dict get $roles way2]] - [centre_x $tag]) * ([centre_x $tag] - [centre_x [dict get $roles way0]]) <= 0} {
    fail "bank $bank: the tag macro does not sit between ways 0 and 1 and ways 2 and 3"
  }
}

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
puts "keep-outs: $intruders cells within [format %.1f $macro_halo] um of a macro"
if {$intruders > 5} {
  fail "$intruders cells in all lie within a macro keep-out"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set side_of_port {
  rx_*          west
  tx_*          east
  fill_*        north
  miss_*        north
  inv_*         north
  ring_*        south
  clk           south
  rst_n         south
  scan_*        south
  test_mode     south
}
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $side_of_port {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict incr sides $side
  if {$wanted eq ""} {
    fail "port $name has no planned side"
  } elseif {$side ne $wanted} {
    fail "port $name is on the $side side, not the $wanted"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $signal_top_layer] getRoutingLevel]} {
    fail "port $name is on $layer, above $signal_top_layer"
  }
}
puts "signal pins by side: $sides"

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------
# A port buffer is the one cell on a port's net. Its distance is measured
# from its centre to the pin's centre, along x and y.
if {$::env(KMTT_STAGE) ne "floorplan"} {
  set buffers 0
  set far     0
  set worst   0.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    incr buffers
    set pin      [$bterm getBBox]
    set box      [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                           + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $port_buffer_reach} {
      incr far
      if {$far <= 5} {
        fail [format "port buffer %s of %s lies %.1f um from its pin" [$inst getName] [$bterm getName] $distance]
      }
    }
  }
  puts [format "port buffers: %d, farthest %.1f um from its pin, %d over %.1f um" $buffers $worst $far $port_buffer_reach]
  if {$far > 5} {
    fail "$far port buffers in all lie over $port_buffer_reach um from their pins"
  }
}

# ----------------------------------------------------------------------------
# Layers: signals on M1 to M7, supply pins on M9, straps on M8 and M9
# ----------------------------------------------------------------------------
set config [open $::env(KMTT_CONFIG)]
set text   [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)\s*$} $text -> max_layer]} {
  fail "the flow's settings name no MAX_ROUTING_LAYER"
} elseif {$max_layer ne $signal_top_layer} {
  fail "the flow routes signals up to $max_layer, not $signal_top_layer"
}

set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $layers $layer]} {
        fail "supply net [$net getName] has no strap on $layer"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not M9"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      fail "signal net [$net getName] is routed on $layer"
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
