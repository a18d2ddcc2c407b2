# ============================================================================
# scan_enable_tree.tcl : buffer tree of scan_en by placement
# ============================================================================

# scan_en reaches the SE pin of every scan flop and clock gate. The port's
# input buffer drives a tree of its own: leaf buffers near groups of at most
# 24 loads, branch buffers over groups of at most 16 leaves. Groups come
# from halving each set at the median of its longer side. Repair later
# sizes the buffers and splits the long wires with the routed slew margin.

set block [ord::get_db_block]
set db    [ord::get_db]

set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_L]
set leaf_loads    24
set branch_loads  16

# Net under the port's input buffer
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of {iterm x y}, each at most limit long
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
                 [split_groups [lrange $sorted $middle end] $limit]]
}

# One buffer per group at the group's centre, driven from the source net
proc buffer_groups {groups master prefix source_net} {
  set block   [ord::get_db_block]
  set inputs  {}
  set number  0
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x  [expr {int([tcl::mathfunc::round [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]])}]
    set y  [expr {int([tcl::mathfunc::round [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]])}]
    set buffer [odb::dbInst_create $block $master "${prefix}_$number"]
    set output [odb::dbNet_create $block "${prefix}_${number}_net"]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    set input [$buffer findITerm A]
    $input connect $source_net
    [$buffer findITerm Y] connect $output
    lappend inputs [list $input $x $y]
    incr number
  }
  return $inputs
}

# Loads of the scan enable
# Timing-driven placement has already buffered the net. Its buffers are
# taken out and their loads collected, down to the flops and clock gates.
set loads    {}
set removed  {}
set pending  [list $root_net]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend removed $inst
    } else {
      lappend loads [list $iterm {*}[pin_centre $iterm]]
    }
  }
}
foreach item $loads {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $root_net} {
    odb::dbNet_destroy $output
  }
}
utl::info FLW 942 "scan_en: [llength $removed] placement buffers taken out"
if {[llength $loads] < $leaf_loads} {
  utl::error FLW 940 "scan_en has [llength $loads] loads; the scan swap and stitch must run first"
}

# Leaves, then branches
set leaf_groups   [split_groups $loads $leaf_loads]
set leaf_inputs   [buffer_groups $leaf_groups $leaf_master scan_en_leaf $root_net]
set branch_groups [split_groups $leaf_inputs $branch_loads]
buffer_groups $branch_groups $branch_master scan_en_branch $root_net

utl::info FLW 941 "scan_en tree: [llength $loads] loads, [llength $leaf_groups] leaf and [llength $branch_groups] branch buffers"
