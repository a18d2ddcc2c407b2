# ============================================================================
# cts_finish.tcl : macro clocks, scan order and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro clock buffers, then scan chains by clock leaf
source $::env(KMTT_FLOW)/cts_balance.tcl
source $::env(KMTT_FLOW)/scan_reorder.tcl

# Constraints with the built tree
# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(KMTT_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival by group
proc report_group {label pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::warn FLW 945 "$label: no clock arrival"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 946 [format "%-14s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" \
    $label [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

set free_nets [list [[[ord::get_db_block] findBTerm clk] getNet] getName]]
foreach inst [free_tree] {
  lappend free_nets [[[clock_output $inst] getNet] getName]
}
set groups {free {} gated {} gates {} macros {} ring {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend groups macros [sta::find_pin "[$inst getName]/clk"]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {[string match ICG* [$master getName]]} {
    dict lappend groups gates $pin
  } elseif {[[$clock_pin getNet] getName] in $free_nets} {
    dict lappend groups free $pin
  } elseif {"ring_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict lappend groups ring $pin
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    dict lappend groups gated $pin
  }
}

set ::kmtt_clock_groups $groups

proc report_tree {title} {
  sta::worst_slack_cmd max
  utl::info FLW 947 "clock arrival (latest corner), $title"
  dict for {label pins} $::kmtt_clock_groups {
    report_group $label $pins
  }
}

report_tree "before repair"

# Timing repair with the tree
# The platform bars every cell named xp, the delay cells HB1xp67 to
# HB4xp67 among them. Hold repair may use those four, since one delay cell
# replaces several buffers on the short shift and macro input paths.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "after repair"
report_worst_slack -max
report_worst_slack -min
