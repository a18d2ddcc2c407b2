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
  set worst {0.0 none}
  dict for {label pins} $::kmtt_clock_groups {
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  utl::info FLW 948 [format "worst clock pin slew %.1f ps at %s" {*}$worst]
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

# Trunk wires at double spacing
# Nets of the free tree that drive only buffers and gates carry the long
# runs and get twice the spacing, for less coupling. The width stays the
# minimum: the kit's width tables allow no double width (M4 and M5 take
# 0.024, 0.12 um and up, M6 and M7 0.032, 0.16 um and up), and trunks of
# 0.048 and 0.064 um left 357 RECTONLY markers that the router could not
# clear in run 11. The rule is set after timing repair, which can stop on
# nets with a rule (ODB-0445).
create_ndr -name kmtt_clock_trunk \
  -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
foreach inst [free_tree] {
  set net [[clock_output $inst] getNet]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_sink $iterm]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr kmtt_clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 944 "$trunk_nets trunk nets at double spacing"
