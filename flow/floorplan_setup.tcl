# ============================================================================
# floorplan_setup.tcl : scan swap, buffer removal and core outline
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same
# name. SDFH has only QN, like DFFHQN, so the data path keeps its polarity
# while the chains invert at every flop. SI is stitched after global
# placement.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped     0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set name     [$inst getName]
    set clock    [[$inst findITerm CLK] getNet]
    set data     [[$inst findITerm D] getNet]
    set output   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm SE]  connect $scan_en_net
    if {$output ne "NULL"} {
      [$scan_flop findITerm QN] connect $output
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan equivalent here"
  }
}
utl::info FLW 903 "scan swap: $swapped flops to SDFH"

# Synthesis buffers
# The floorplan step drops them anyway (REMOVE_ABC_BUFFERS), so they leave
# before the outline is sized from the netlist.
remove_buffers

# Core outline
set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

set site_width  0.054
set row_height  0.270
set margin      $::env(KMTT_CORE_MARGIN)

if {[info exists ::env(KMTT_CORE_SIZE)] && $::env(KMTT_CORE_SIZE) ne ""} {
  lassign $::env(KMTT_CORE_SIZE) core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) * 100.0 / $::env(KMTT_UTILIZATION)}]
  set core_width  [expr {sqrt($core_area * $::env(KMTT_ASPECT))}]
  set core_height [expr {$core_width / $::env(KMTT_ASPECT)}]
  set core_width  [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / ($row_height * 2)) * $row_height * 2}]
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 904 [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
