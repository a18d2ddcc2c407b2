# ============================================================================
# report_timing.tcl : timing of one mode on a stage's database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage   $::env(KMTT_STAGE)
set mode    $::env(KMTT_MODE)
set corners $::env(CORNERS)
set report  $::env(REPORTS_DIR)/${stage}_timing_${mode}[expr {[llength $corners] == 1 ? "_$corners" : ""}].rpt

read_db $::env(RESULTS_DIR)/$stage.odb

# Placed stages have ideal clocks and estimated wires. A routed stage has
# its tree and the flow's own extraction, read before the constraints and
# again after them, as sign-off does: the port delays take the reference
# pin at the mean clock arrival, which moves with the parasitics, and a
# later set_load reaches a net only when the SPEF is read again.
set spef [expr {[info exists ::env(KMTT_SPEF)] ? $::env(KMTT_SPEF) : ""}]
proc read_stage_spef {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_stage_spef $spef $corners
}
read_sdc $::env(KMTT_ROOT)/constraints/klamath_mtt_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_stage_spef $spef $corners
} else {
  estimate_parasitics -placement
}

# Summary over the corners of the session
file delete $report
report_worst_slack -max -digits 1 >> $report
report_tns         -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns         -min -digits 1 >> $report

# Setup paths are read at the slow corner, hold paths at the fast corner
# when it is alone in the session.
if {"slow" ni $corners} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay min -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 >> $report
}
if {"slow" in $corners} {

  # Worst setup endpoints and paths at the slow corner
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format summary >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 >> $report

  # Worst path of each pair of register groups, and failing endpoints by unit
  # A register group is the register's name with its bit and entry indices
  # folded, so that the 32 entries of a queue count as one line.
  proc register_group {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
  }

  set pairs    {}
  set failing  {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set from  [register_group [get_property $path_end startpoint]]
    set to    [register_group [get_property $path_end endpoint]]
    set key   [list $from $to]
    if {![dict exists $pairs $key] || $slack < [dict get $pairs $key]} {
      dict set pairs $key $slack
    }
    if {$slack < 0} {
      dict incr failing [lindex [split $to /] 0]
    }
  }
  set output [open $report a]
  puts $output "\n$mode: worst slack of each start and end register group, slow corner"
  puts $output [format "%10s  %s" "slack ps" "start group -> end group"]
  foreach {key slack} [lsort -stride 2 -index 1 -real $pairs] {
    if {[incr shown] > 40} {
      break
    }
    puts $output [format "%10.1f  %s -> %s" $slack [lindex $key 0] [lindex $key 1]]
  }
  puts $output "\n$mode: failing setup endpoints by unit, slow corner"
  dict for {unit count} $failing {
    puts $output [format "%8d  %s" $count $unit]
  }
  close $output
}

# Unconstrained endpoints
# check_setup also lists the reset synchronizers' first stages, which only
# a set_max_delay bounds.
set output [open $report a]
puts $output "\n$mode: check_setup -unconstrained_endpoints"
close $output
check_setup -unconstrained_endpoints -verbose >> $report

utl::info FLW 941 "timing report, $mode mode, corners $corners: $report"
