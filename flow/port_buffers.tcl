# ============================================================================
# port_buffers.tcl : port buffers placed at their pins
# ============================================================================

# The global placer leaves a port buffer anywhere on the line between its
# pin and its logic. A buffer far from its pin drives the long wire itself,
# which the timing model of the hand-off leaves out of its output arcs, so
# every port buffer moves to the core edge at its pin before legalization.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The one buffer on a port's net
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved  0
set length 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  set pin    [$bterm getBBox]
  set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]

  # Nearest core position on the pin's edge
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]

  set old [$buffer getLocation]
  set length [expr {$length + (abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)) / double($dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 940 [format "port buffers: %d moved to their pins, %.0f um in all" $moved $length]
