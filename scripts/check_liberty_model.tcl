# ============================================================================
# check_liberty_model.tcl : a timing model against the block's timing
# ============================================================================

# Run by make handoff-model-check in an OpenROAD session that loads the
# model's corner alone (KMTT_MODEL_CORNER: ss, tt or ff, through
# flow/handoff_load.tcl), the hand-off database and its SPEF. KMTT_LIB
# names the model to check.
#
# For a few ports of each interface, the arc of the model is set against
# the block's own timing of the same path at that corner:
#   output   clock-to-output (rising_edge, cell_rise and cell_fall at the
#            load of the table's index KMTT_LOAD_INDEX, counted from 0)
#            against the arrival at the port from the clock port, with
#            that load on the port;
#   input    setup_rising and hold_rising (the larger of rise and fall)
#            against the period less the setup slack and against the
#            negated hold slack, with an input delay of 0 and no
#            transition on the port.
# The block is timed as the model is written (flow/handoff_liberty.tcl):
# func constraints without driving cells and output loads, clocks
# propagated through the tree, and without derates and clock uncertainty,
# which the model leaves to the top. A difference over the tolerance fails.
set tolerance_ps 5.0
set load_index   0
if {[info exists ::env(KMTT_LOAD_INDEX)]} {
  set load_index $::env(KMTT_LOAD_INDEX)
}

set ports {
  rx_req_valid rx_req_va[12] rx_rsp_ready rx_rsp_valid rx_rsp_pa[20]
  tx_req_valid tx_req_va[40] tx_rsp_ready tx_rsp_valid tx_rsp_pa[20]
  miss_ready miss_valid miss_va_page[10]
  fill_valid fill_desc[64] fill_ready
  inv_valid inv_va_page[5] inv_done
  ring_in_valid ring_in_data[3] ring_out_valid ring_out_data[3]
}

# The SPEF is read after the ports' loads are set (flow/handoff_load.tcl).
set ::env(KMTT_CORNERS)    $::env(KMTT_MODEL_CORNER)
set ::env(KMTT_SPEF_LATER) 1
source $::env(KMTT_ROOT)/flow/handoff_load.tcl

proc set_driving_cell {args} {}
rename set_load set_port_load
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(KMTT_ROOT)/constraints/klamath_mtt_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 -setup [all_clocks]
set_clock_uncertainty 0 -hold [all_clocks]

# ----------------------------------------------------------------------------
# The model's arcs of each port
# ----------------------------------------------------------------------------
set handle [open $::env(KMTT_LIB)]
set lib [read $handle]
close $handle

proc table_value {text index} {
  if {![regexp {values\("([^"]*)"} $text -> values]} {
    return ""
  }
  set value [string trim [lindex [split $values ","] $index]]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Each timing group of a pin: related pin, type and its tables
proc model_arcs {lib port} {
  set start [string first "pin(\"$port\")" $lib]
  if {$start < 0} {
    return {}
  }
  set next [string first "pin(\"" $lib [expr {$start + 5}]]
  if {$next < 0} {
    set next [string length $lib]
  }
  set body [string range $lib $start $next]
  set arcs {}
  foreach group [lrange [split [string map {"timing()" "\x01"} $body] "\x01"] 1 end] {
    if {![regexp {related_pin\s*:\s*"([^"]+)"} $group -> related]} {
      continue
    }
    if {![regexp {timing_type\s*:\s*(\w+)} $group -> type]} {
      continue
    }
    set tables {}
    foreach table {cell_rise cell_fall rise_constraint fall_constraint} {
      if {[regexp "${table}\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $group -> text]} {
        set index [expr {$table in {cell_rise cell_fall} ? $::load_index : 0}]
        dict set tables $table [table_value $text $index]
      }
    }
    if {[regexp {index_1\("([^"]*)"} $group -> indices]} {
      dict set tables index [table_value "values(\"$indices\")" $::load_index]
    }
    lappend arcs [list $related $type $tables]
  }
  return $arcs
}

# ----------------------------------------------------------------------------
# Constraints of the checked ports, set before the SPEF is read
# ----------------------------------------------------------------------------
set checks {}
set failures 0
foreach port $ports {
  set arcs [model_arcs $lib $port]
  if {![llength $arcs]} {
    puts "model $port: FAIL, no timing arc in the model"
    incr failures
    continue
  }
  set object [get_ports $port]
  if {$object eq ""} {
    puts "model $port: FAIL, no such port in the block"
    incr failures
    continue
  }
  foreach arc $arcs {
    lassign $arc related type tables
    if {$type eq "rising_edge"} {
      if {[dict get $tables index] eq ""} {
        puts "model $port: FAIL, the table has no load index $load_index"
        incr failures
        continue
      }
      set_port_load [dict get $tables index] $object
    } elseif {$type in {setup_rising hold_rising}} {
      set_input_delay 0 -clock [get_clocks $related] $object
      set_input_transition 0 $object
    }
  }
  lappend checks [list $port $arcs]
}
read_block_spef

# ----------------------------------------------------------------------------
# The block's timing of the same paths
# ----------------------------------------------------------------------------
proc port_arrival {object edge} {
  set ends [find_timing_paths -${edge}_to $object -path_delay max]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  return [get_property [lindex [get_property $end points] end] arrival]
}

proc port_slack {object edge delay} {
  set ends [find_timing_paths -${edge}_from $object -path_delay $delay]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set compared 0
set results {}
foreach check $checks {
  lassign $check port arcs
  set object [get_ports $port]
  foreach arc $arcs {
    lassign $arc related type tables
    switch $type {
      rising_edge {
        set pairs [list rise [dict get $tables cell_rise] fall [dict get $tables cell_fall]]
        foreach {edge model} $pairs {
          set block [port_arrival $object $edge]
          lappend results [list $port "$related to $port, $edge" $model $block]
        }
      }
      setup_rising {
        set period [get_property [get_clocks $related] period]
        set model [expr {max([dict get $tables rise_constraint], [dict get $tables fall_constraint])}]
        set rise [port_slack $object rise max]
        set fall [port_slack $object fall max]
        set block ""
        if {$rise ne "" && $fall ne ""} {
          set block [expr {$period - min($rise, $fall)}]
        }
        lappend results [list $port "setup to $related" $model $block]
      }
      hold_rising {
        set model [expr {max([dict get $tables rise_constraint], [dict get $tables fall_constraint])}]
        set rise [port_slack $object rise min]
        set fall [port_slack $object fall min]
        set block ""
        if {$rise ne "" && $fall ne ""} {
          set block [expr {-min($rise, $fall)}]
        }
        lappend results [list $port "hold to $related" $model $block]
      }
    }
  }
}

puts "model $::env(KMTT_LIB) at corner $::env(KMTT_MODEL_CORNER), output loads at the table's index $load_index"
puts [format "%-18s %-26s %10s %10s %8s" port arc "model ps" "block ps" "diff ps"]
foreach result $results {
  lassign $result port arc model block
  if {$model eq "" || $block eq ""} {
    puts [format "%-18s %-26s FAIL, no figure (model '%s', block '%s')" $port $arc $model $block]
    incr failures
    continue
  }
  set diff [expr {$block - $model}]
  set verdict ""
  if {abs($diff) > $tolerance_ps} {
    set verdict "  FAIL"
    incr failures
  }
  puts [format "%-18s %-26s %10.1f %10.1f %8.1f%s" $port $arc $model $block $diff $verdict]
  incr compared
}

if {$failures || !$compared} {
  puts "check_liberty_model: FAIL, $failures of [llength $results] arcs off by more than $tolerance_ps ps or without a figure"
  exit 1
}
puts "check_liberty_model: PASS, $compared arcs of [llength $checks] ports within $tolerance_ps ps"
