# ============================================================================
# clock_tree_scene.tcl : clock pin arrivals of one mode and corner
# ============================================================================

set root   [file dirname [file dirname [file normalize [info script]]]]
set mode   $::env(KMTT_CLOCK_MODE)
set output [open $::env(KMTT_CLOCK_DATA) w]

# Liberty and database
# The standard cells come first, so that the session's time unit is 1 ps.
foreach library $::env(KMTT_CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(KMTT_ODB)

# Parasitics
if {$::env(KMTT_SPEF) ne ""} {
  read_spef $::env(KMTT_SPEF)
  puts $output [list parasitics "SPEF $::env(KMTT_SPEF)"]
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(KMTT_CLOCK_RC)
  estimate_parasitics -placement
  puts $output [list parasitics "estimate_parasitics -placement, clock wires from $::env(KMTT_CLOCK_RC)"]
}

# Mode constraints with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/klamath_mtt_$mode.sdc
set_propagated_clock [all_clocks]

# Clock gates with SE held at 1
# OpenSTA passes no rising edge through such an ICG, because the Liberty's
# conditional arc, which has a falling edge only, then replaces the plain
# arc. scan_en is held at the scan flops' SE pins instead of the port, so
# that the gates pass both edges through the same cells and loads.
set held_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [$gate find_pin SE]] eq "1"} {
    lappend held_gates $gate
  }
}
if {[llength $held_gates]} {
  set held_pins {}
  foreach flop [all_registers -cells] {
    set pin [$flop find_pin SE]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_pins $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held_pins
  puts $output [list note "scan_en held at 1 on the SE pins of [llength $held_pins] scan flops instead of the port,\
    so that [llength $held_gates] clock gates pass the rising edge"]
}

# Macros of the layout
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 0
  }
}

# Rising-edge arrival in ps from the clock source, or empty
proc arrival_ps {pin property edge} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return {}
  }
  return [format %.2f [expr {([sta::time_ui_sta $value] - $edge) * 1e12}]]
}

# Register clock pins of each clock
set clocked {}
foreach clock_name {clk ring_clk} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    puts $output [list error "clock $clock_name is not defined"]
    continue
  }
  set edge [$clock time rise]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    set inst [sta::sta_to_db_inst [$pin instance]]
    set kind flop
    if {[[$inst getMaster] isBlock]} {
      set kind macro
      if {$clock_name eq "clk"} {
        dict set macros [$inst getName] 1
      }
    }
    set late  [arrival_ps $pin arrival_max_rise $edge]
    set early [arrival_ps $pin arrival_min_rise $edge]
    puts $output [list pin $clock_name $kind [get_full_name $pin] $late $early]
  }
}

# Clock pins that no clock reaches
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    puts $output [list unclocked [get_full_name $pin]]
  }
}
dict for {name on_clk} $macros {
  if {!$on_clk} {
    puts $output [list error "macro $name has no clock pin on clk"]
  }
}

puts $output done
close $output
