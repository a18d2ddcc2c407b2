# ============================================================================
# check_handoff.tcl : hand-off views present, pins and clocks agree
# ============================================================================

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  fail: $message"
}

proc read_text {path} {
  set input [open $path r]
  set text [read $input]
  close $input
  return $text
}

foreach variable {KMTT_VIEWS KMTT_FILES} {
  if {![info exists ::env($variable)]} {
    puts "check_handoff: FAIL, $variable is not set"
    exit 1
  }
}
set views $::env(KMTT_VIEWS)

# ----------------------------------------------------------------------------
# Every view present and not empty
# ----------------------------------------------------------------------------
foreach name $::env(KMTT_FILES) {
  set path [file join $views $name]
  if {![file exists $path]} {
    fail "$name is missing"
  } elseif {[file size $path] == 0} {
    fail "$name is empty"
  }
}
if {[llength $failures]} {
  puts "check_handoff: FAIL, [llength $failures] failures"
  exit 1
}

# ----------------------------------------------------------------------------
# Abstract: signal pins on the plan's edges, supply pins on M9
# ----------------------------------------------------------------------------
#              port pattern                       edge
set plan_edges {
  {^rx_}                                         west
  {^tx_}                                         east
  {^(fill|miss|inv)_}                            north
  {.}                                            south
}
set supply_layer M9

# Each pin's use, and the layer and corners of its first shape
set pins  {}
set name  ""
set input [open [file join $views klamath_mtt.lef] r]
while {[gets $input line] >= 0} {
  regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    dict set pins $name {}
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
    set name ""
  } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set pins $name use $use
  } elseif {![dict exists $pins $name layer] && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    dict set pins $name layer $layer
  } elseif {![dict exists $pins $name rect]
            && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict set pins $name rect [list $x1 $y1 $x2 $y2]
  }
}
close $input
if {![info exists width]} {
  fail "klamath_mtt.lef has no SIZE"
  set width  0
  set height 0
}

set lef_pins {}
dict for {name pin} $pins {
  if {![dict exists $pin use] || ![dict exists $pin rect]} {
    fail "pin $name has no use or no shape"
    continue
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    if {[dict get $pin layer] ne $supply_layer} {
      fail "supply pin $name is on [dict get $pin layer], not $supply_layer"
    }
    continue
  }
  lappend lef_pins $name
  lassign [dict get $pin rect] x1 y1 x2 y2
  if {$x1 == 0} {
    set edge west
  } elseif {$x2 == $width} {
    set edge east
  } elseif {$y1 == 0} {
    set edge south
  } elseif {$y2 == $height} {
    set edge north
  } else {
    set edge none
  }
  foreach {pattern wanted} $plan_edges {
    if {[regexp $pattern $name]} {
      break
    }
  }
  if {$edge ne $wanted} {
    fail "pin $name is on the $edge edge, not $wanted"
  }
}

# ----------------------------------------------------------------------------
# Netlist ports and pin order against the abstract
# ----------------------------------------------------------------------------
set ports 0
set input [open [file join $views klamath_mtt.v] r]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?[^;]+;} $line -> direction msb lsb]} {
    incr ports [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
  }
}
close $input
puts "abstract signal pins: [llength $lef_pins], netlist ports: $ports"
if {[llength $lef_pins] != $ports} {
  fail "klamath_mtt.lef has [llength $lef_pins] signal pins, klamath_mtt.v has $ports ports"
}

set rows [llength [lrange [split [string trim [read_text [file join $views klamath_mtt_pins.csv]]] \n] 1 end]]
if {$rows != [llength $lef_pins]} {
  fail "klamath_mtt_pins.csv has $rows pins, klamath_mtt.lef [llength $lef_pins]"
}

# ----------------------------------------------------------------------------
# Timing models: clk and ring_clk are clock pins
# ----------------------------------------------------------------------------
foreach name $::env(KMTT_FILES) {
  if {[file extension $name] ne ".lib"} {
    continue
  }
  set lib [read_text [file join $views $name]]
  foreach clock {clk ring_clk} {
    # The pin's own attributes come before its timing groups.
    set pattern [string map [list NAME $clock] {pin\("?NAME"?\)\s*\{([^{}]*)}]
    if {![regexp $pattern $lib -> attributes]} {
      fail "$name has no pin $clock"
    } elseif {![regexp {\mclock\s*:\s*true\s*;} $attributes]} {
      fail "$name: pin $clock is not a clock pin"
    }
  }
}

if {[llength $failures]} {
  puts "check_handoff: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_handoff: PASS"
