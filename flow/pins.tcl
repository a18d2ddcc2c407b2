# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ::die_width  [expr {double([$die dx]) / $dbu}]
set ::die_height [expr {double([$die dy]) / $dbu}]
set core_x      [expr {double([$core xMin]) / $dbu}]
set core_y      [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Edges: layer, track offset and pitch along the edge, pin size
# The hook runs inside a procedure, so shared values are global.
set ::pin_edges {
  west  {M4 0.012 0.048 {0.240 0.024}}
  east  {M4 0.012 0.048 {0.240 0.024}}
  north {M5 0.012 0.048 {0.024 0.240}}
  south {M5 0.012 0.048 {0.024 0.240}}
}
set ::used_tracks {west {} east {} north {} south {}}

# Bus bits in index order after the scalar ports, group by group
proc ordered_pins {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend group [list [expr {[info exists index] ? $index : -1}] $name]
        unset -nocomplain index
      }
    }
    if {![llength $group]} {
      utl::error FLW 921 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spread pins evenly between two points of an edge, on free tracks
# A pin keeps the tracks on either side free.
proc spread_pins {side names from to} {
  global pin_edges used_tracks die_width die_height
  lassign [dict get $pin_edges $side] layer offset pitch size
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set used  [dict get $used_tracks $side]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {round(($from + ($i + 0.5) * $step - $offset) / $pitch)}]
    for {set shift 0} {$shift < 1000} {incr shift} {
      set candidate [expr {$track + (($shift % 2) ? -($shift + 1) / 2 : $shift / 2)}]
      if {$candidate - 1 ni $used && $candidate ni $used && $candidate + 1 ni $used} {
        break
      }
    }
    lappend used $candidate
    set along [expr {$offset + $candidate * $pitch}]
    switch $side {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  dict set used_tracks $side $used
}

# Receive lookup port, west edge, south to north
set lookup_groups {req_valid req_ready req_va req_dom req_type req_tag rsp_valid rsp_ready rsp_pa rsp_perm rsp_fault rsp_tag}
set low  [expr {$core_y + 2.0}]
set high [expr {$core_y + $core_height - 2.0}]
spread_pins west [ordered_pins [lmap group $lookup_groups {string cat rx_ $group}]] $low $high

# Transmit lookup port, east edge, south to north
spread_pins east [ordered_pins [lmap group $lookup_groups {string cat tx_ $group}]] $low $high

# Miss, fill and invalidation ports, north edge, west to east
set third [expr {$core_width / 3.0}]
spread_pins north [ordered_pins {miss_valid miss_ready miss_va_page miss_dom miss_type miss_tag}] \
  [expr {$core_x + 2.0}] [expr {$core_x + $third}]
spread_pins north [ordered_pins {fill_valid fill_ready fill_desc}] \
  [expr {$core_x + $third}] [expr {$core_x + 2 * $third}]
spread_pins north [ordered_pins {inv_valid inv_ready inv_dom inv_va_page inv_count inv_all inv_done}] \
  [expr {$core_x + 2 * $third}] [expr {$core_x + $core_width - 2.0}]

# Core scan chains, south edge
# Chain i is stitched within the i-th column of the core, from the west,
# so that both its ends lie under that column.
set core_chains 18
set column      [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set centre [expr {$core_x + ($chain + 0.5) * $column}]
  spread_pins south [list "scan_in\[$chain\]"]  [expr {$centre - 1.0}] [expr {$centre - 0.4}]
  spread_pins south [list "scan_out\[$chain\]"] [expr {$centre + 0.4}] [expr {$centre + 1.0}]
}

# Clock entry at the middle of the south edge
set middle [expr {$core_x + $core_width / 2.0}]
spread_pins south {clk} [expr {$middle - 0.2}] [expr {$middle + 0.2}]
spread_pins south {rst_n scan_en test_mode} [expr {$middle - 6.0}] [expr {$middle - 1.0}]

# Register ring, its clock, reset and scan chain, east of the clock entry
spread_pins south [ordered_pins {ring_clk ring_rst_n ring_in_valid ring_in_data ring_node_id ring_out_valid ring_out_data}] \
  [expr {$middle + 2.0}] [expr {$middle + 42.0}]
spread_pins south [list "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"] \
  [expr {$middle + 42.0}] [expr {$middle + 44.0}]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "port [$bterm getName] has no place on the edge"
  }
}
