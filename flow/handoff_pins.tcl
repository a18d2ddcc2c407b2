# ============================================================================
# handoff_pins.tcl : pin order of the block by edge
# ============================================================================

read_db $::env(KMTT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Signal pins with edge, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } else {
    utl::error FLW 951 "pin [$bterm getName] lies on no edge of the die"
  }
  lappend rows [list [lsearch {north east south west} $edge] $along [$bterm getName] \
    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

# Edges clockwise from north, each from its lower coordinate
set output [open $::env(KMTT_VIEWS)/klamath_mtt_pins.csv w]
puts $output "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $output [join [lrange $row 2 end] ,]
}
close $output
puts "pins written: [llength $rows]"
