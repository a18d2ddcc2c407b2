# ============================================================================
# check_supplies.tcl : every supply pin on VDD or VSS, grid connected
# ============================================================================

if {![info exists ::env(KMTT_ODB)] || ![file exists $::env(KMTT_ODB)]} {
  puts "check_supplies: FAIL, no database (KMTT_ODB)"
  exit 1
}
read_db $::env(KMTT_ODB)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  fail: $message"
}

# Supply pins of every instance
set wanted   {POWER VDD GROUND VSS}
set checked  0
set loose    0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $wanted $type]} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $wanted $type]} {
      incr loose
      if {$loose <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
puts "supply pins: $checked, not on their net: $loose"
if {$loose > 5} {
  fail "$loose supply pins in all are not on their net"
}

# Grid: every supply net reaches every instance from its block pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
    continue
  }
  if {![llength [$net getBTerms]]} {
    fail "$net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "$net_name: $message"
  }
}

if {[llength $failures]} {
  puts "check_supplies: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_supplies: PASS"
