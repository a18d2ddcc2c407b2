# ============================================================================
# count_cells.tcl : placed instances by category and unit, Vt share
# ============================================================================

set slvt_limit_pct 25.0

if {![info exists ::env(KMTT_ODB)] || ![file exists $::env(KMTT_ODB)]} {
  puts "count_cells: FAIL, no database (KMTT_ODB)"
  exit 1
}
read_db $::env(KMTT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Category of one instance
proc category {inst} {
  set master [$inst getMaster]
  set name   [$inst getName]
  set cell   [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match TAPCELL* $cell] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return taps
  }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fill
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
    return sequential
  }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    if {[string match hold* $name]} {
      return hold_buffers
    }
    if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name]} {
      return clock_tree
    }
    return buffers
  }
  return logic
}

set categories {logic sequential buffers hold_buffers clock_tree taps macros fill}
foreach name $categories {
  dict set counts $name 0
  dict set areas  $name 0.0
}
set units        {}
set cells        0
set slvt         0
set unplaced     0
set placed_area  0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [category $inst]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr counts $kind
  dict set  areas  $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "fill"} {
    set placed_area [expr {$placed_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$kind ni {macros fill}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set unit [expr {[string first / [$inst getName]] > 0 ? [lindex [split [$inst getName] /] 0] : "(top level)"}]
  dict incr units $unit
}

# Report
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set total     [llength [$block getInsts]]

puts [format "%-16s %8s %12s" category instances "area um2"]
foreach name $categories {
  puts [format "%-16s %8d %12.1f" $name [dict get $counts $name] [dict get $areas $name]]
}
puts [format "%-16s %8d %12.1f" total $total $placed_area]
puts ""
puts [format "%-40s %8s" unit instances]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-40s %8d" $unit [dict get $units $unit]]
}
puts ""

set utilization [expr {100.0 * $placed_area / $core_area}]
set slvt_pct    [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "core area       %10.1f um2" $core_area]
puts [format "utilization     %10.1f %%  (cells, taps and macros over the core)" $utilization]
puts [format "SLVT cells      %10d of %d, %.1f %% (limit %.0f %%)" $slvt $cells $slvt_pct $slvt_limit_pct]

# Verdict
set failures {}
if {$unplaced} {
  lappend failures "$unplaced instances are not placed"
}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT share %.1f %% is over %.0f %%" $slvt_pct $slvt_limit_pct]
}
if {[dict get $counts macros] != 10} {
  lappend failures "[dict get $counts macros] macros, not 10"
}
if {[llength $failures]} {
  puts "count_cells: FAIL, [join $failures {; }]"
  exit 1
}
puts "count_cells: PASS"
