# ============================================================================
# macros.tcl : bank clusters of data and tag macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x      [expr {double([$core xMin]) / $dbu}]
set core_y      [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set south_strip $::env(KMTT_SOUTH_STRIP)
set c1_width    $::env(KMTT_C1_WIDTH)
set c2_width    $::env(KMTT_C2_WIDTH)

# Macros by bank and role
# A bank's macros are named after their bank (bank0, bank[1]); a data
# macro after its way (data2, way[2]).
set slots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name        [$inst getName]
  set master_name [$master getName]
  if {![regexp {bank\D{0,2}([01])} $name -> bank]} {
    utl::error FLW 911 "macro $name names no bank"
  }
  switch $master_name {
    fakeram_256x128 {
      set role tag
    }
    fakeram_256x64 {
      if {![regexp {(?:data|way)\D{0,2}([0-3])} [string range $name [string first bank $name] end] -> way]} {
        utl::error FLW 912 "data macro $name names no way"
      }
      set role way$way
    }
    default {
      utl::error FLW 913 "macro $name is a $master_name, which the plan does not use"
    }
  }
  if {[dict exists $slots $bank $role]} {
    utl::error FLW 914 "macros [dict get $slots $bank $role] and $name both take bank $bank $role"
  }
  dict set slots $bank $role $name
}
foreach bank {0 1} {
  foreach role {way0 way1 tag way2 way3} {
    if {![dict exists $slots $bank $role]} {
      utl::error FLW 915 "bank $bank has no $role macro"
    }
  }
}

# Bank 0 from the west, in um from the cluster's west edge
# Ways 0 and 1 face east into C1, the tag faces west into C1, ways 2 and 3
# face west into C2. The tag compare of all ways sits in C1.
set data_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width   [expr {double([$data_master getWidth]) / $dbu}]
set data_height   [expr {double([$data_master getHeight]) / $dbu}]
set edge_strip    $::env(KMTT_EDGE_STRIP)

#               role  x                                                   y             orientation
set bank_plan [list \
  [list way0 0.0                                                 0.0           MY] \
  [list way1 0.0                                                 $data_height  MY] \
  [list tag  [expr {$macro_width + $c1_width}]                   0.0           R0] \
  [list way2 [expr {2 * $macro_width + $c1_width + $c2_width}]   0.0           R0] \
  [list way3 [expr {2 * $macro_width + $c1_width + $c2_width}]   $data_height  R0] \
]

# Placement, bank 1 mirrored about the vertical centre line
set mirror {R0 MY MY R0}
foreach bank {0 1} {
  foreach entry $bank_plan {
    lassign $entry role x y orientation
    set name [dict get $slots $bank $role]
    if {$bank == 0} {
      set location_x [expr {$core_x + $edge_strip + $x}]
    } else {
      set location_x [expr {$core_x + $core_width - $edge_strip - $x - $macro_width}]
      set orientation [dict get $mirror $orientation]
    }
    set location_y [expr {$core_y + $south_strip + $y}]
    place_macro -macro_name $name -location [list $location_x $location_y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    utl::info FLW 916 [format "bank %d %-4s %-40s (%.3f, %.3f) %s" $bank $role $name \
      [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
      [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
  }
}
