# ============================================================================
# check_macro_views.tcl : no 256x256 macro in the netlist or the layout
# ============================================================================

set withdrawn {*256x256*}
set expected  {fakeram_256x64 8 fakeram_256x128 2}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  fail: $message"
}

foreach variable {KMTT_ODB KMTT_NETLIST} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "check_macro_views: FAIL, $variable names no file"
    exit 1
  }
}

# Netlist: every module instantiated, by its cell name
# Yosys ends an instance line at its open parenthesis; OpenROAD's
# write_verilog puts the first pin on the same line.
set netlist [open $::env(KMTT_NETLIST)]
set line_number 0
set instances   0
set netlist_macros {}
while {[gets $netlist line] >= 0} {
  incr line_number
  if {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell] && $cell ne "module"} {
    incr instances
    if {[string match {fakeram*} $cell]} {
      dict incr netlist_macros $cell
    }
    if {[string match $withdrawn $cell]} {
      fail "netlist line $line_number instantiates $cell"
    }
  }
}
close $netlist
puts "netlist: $instances instances read from $::env(KMTT_NETLIST)"
puts "netlist macros: $netlist_macros"
if {!$instances} {
  fail "no instance read from the netlist"
}
if {[lsort -stride 2 $netlist_macros] ne [lsort -stride 2 $expected]} {
  fail "netlist macros $netlist_macros, expected $expected"
}

# Layout: every instance's master and every master loaded
read_db $::env(KMTT_ODB)
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $withdrawn $master]} {
    fail "layout instance [$inst getName] is a $master"
  }
  if {[[$inst getMaster] isBlock]} {
    dict incr macros $master
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $withdrawn [$master getName]]} {
      fail "library [$lib getName] of the layout holds [$master getName]"
    }
  }
}
puts "layout macros: $macros"
if {[lsort -stride 2 $macros] ne [lsort -stride 2 $expected]} {
  fail "layout macros $macros, expected $expected"
}

if {[llength $failures]} {
  puts "check_macro_views: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_macro_views: PASS"
