# ============================================================================
# cts_setup.tcl : clock tree plan ahead of the tree builder
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wire estimate
source $::env(KMTT_FLOW)/cts_wire_rc.tcl

# Macro clock pins off the tree
# The builder puts SRAMs on a tree of their own and clocks them far from
# the registers. Their clock pins leave the clock net here and are hung
# on the register tree after the build (cts_finish.tcl).
set ::kmtt_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "macro [$inst getName] has no clock net"
  }
  lappend ::kmtt_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::kmtt_macro_clocks] macro clock pins taken off the tree builder"

# Clock gates at their loads
# Placement leaves a gate near its enable logic, up to 50 um from its
# registers. Each gate moves onto the register nearest to the centroid of
# its loads, a legal spot that is never inside a macro, and is legalized
# there. The builder then grows the gated subtree from the loads' centre.
set moved 0
set travel 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set best {}
  foreach load $loads {
    set box [$load getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [$box xMin] [$box yMin]]
    }
  }
  lassign $best - x y
  set box [$inst getBBox]
  set travel [expr {$travel + (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 942 [format "%d clock gates moved to their loads, %.1f um in all" $moved $travel]
