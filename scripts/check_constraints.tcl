# ============================================================================
# check_constraints.tcl : each mode's SDC matches objects, no loose endpoint
# ============================================================================

foreach variable {KMTT_ODB KMTT_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "check_constraints: FAIL, $variable names no file"
    exit 1
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KMTT_ODB)

# Object queries that match nothing stop the read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

set sdc $::env(KMTT_SDC)
if {[catch {read_sdc $sdc} message]} {
  puts "  fail: $sdc: $message"
  puts "check_constraints: FAIL, the constraints do not read cleanly"
  exit 1
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves the gated registers unclocked in shift mode. For the endpoint and
# clock checks, the ports named in KMTT_RELEASE lose their case analysis.
if {[info exists ::env(KMTT_RELEASE)]} {
  foreach port $::env(KMTT_RELEASE) {
    unset_case_analysis [get_ports $port]
    puts "note: case analysis on $port lifted for the endpoint check"
  }
}

# Clocks and loops
set base   $::env(REPORTS_DIR)/check_setup_[file rootname [file tail $sdc]]
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $base.clocks.txt
set report [open $base.clocks.txt]
set lines  [string trim [read $report]]
close $report
set failed 0
if {$lines ne ""} {
  puts "  fail: [file tail $sdc]: check_setup reports clocks or loops ($base.clocks.txt)"
  puts [join [lrange [split $lines "\n"] 0 10] "\n"]
  set failed 1
}

# Unconstrained endpoints
# An endpoint that only a set_max_delay bounds (a reset synchronizer's first
# stage) is listed by check_setup but has a slack: it counts as bounded.
check_setup -verbose -unconstrained_endpoints > $base.endpoints.txt
set report  [open $base.endpoints.txt]
set bounded 0
set loose   0
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [get_property $pin slack_max] < 1e20} {
    incr bounded
    continue
  }
  incr loose
  if {$loose <= 10} {
    puts "  fail: unconstrained endpoint $name"
  }
}
close $report
puts "endpoints bounded by set_max_delay alone: $bounded, unconstrained: $loose"
if {$loose} {
  set failed 1
}

if {$failed} {
  puts "check_constraints: FAIL, [file tail $sdc]"
  exit 1
}
puts "check_constraints: PASS, [file tail $sdc]"
