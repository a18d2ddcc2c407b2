# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 18
set ring_chain  18
set chain_limit 500

# Scan flops by clock domain, with their placed centres
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name   [$inst getName]
  set clocks [lmap clock [get_property [sta::find_pin $name/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    utl::error FLW 931 "scan flop $name is clocked by '$clocks', not by exactly one of clk and ring_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $clocks [list $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Core chains
# The core flops are cut by x into as many columns as chains, with equal
# counts. Each chain runs north through the west half of its column and
# back south through the east half, so both ends lie at the south edge.
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count      [llength $core_flops]
set chains     {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first  [expr {$chain * $count / $core_chains}]
  set last   [expr {($chain + 1) * $count / $core_chains - 1}]
  set column [lrange $core_flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set north  [lsort -real -increasing -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set south  [lsort -real -decreasing -index 2 [lrange $column $middle end]]
  dict set chains $chain [lmap flop [concat $north $south] {lindex $flop 0}]
}

# Ring chain, west to east along the south strip
dict set chains $ring_chain [lmap flop [lsort -real -index 1 [dict get $domains ring_clk]] {lindex $flop 0}]

# Stitching
# A synchronizer's first stage never ends a chain, since a first stage that
# drives a port fails the crossing check: the last flop of the chain that is
# no first stage moves to its end.
proc output_net {inst_name} {
  set block  [ord::get_db_block]
  set output [[$block findInst $inst_name] findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_scan_qn"]
    $output connect $net
  }
  return $net
}

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

dict for {chain flops} $chains {
  if {![llength $flops]} {
    utl::error FLW 932 "scan chain $chain has no flops"
  }
  if {[llength $flops] > $chain_limit} {
    utl::error FLW 933 "scan chain $chain has [llength $flops] flops, over $chain_limit"
  }
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    if {![string match */stage1* [lindex $flops $k]]} {
      set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
      break
    }
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach flop $flops {
    [[$block findInst $flop] findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties scan_out low, and port buffering ran before the chains
  # existed, so the port buffer sits between the tie cell and the port. It
  # stays as the chain's output buffer and its input moves to the chain's
  # end. A port without a buffer gets one.
  set port_net [$scan_out getNet]
  set driver   [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
      && [llength [$port_net getITerms]] == 1} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net      [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $port_net
    $scan_out disconnect
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_${chain}_buffer"]
    set output [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    set box    [$scan_out getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * [$port_buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $scan_out connect $output
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 934 "scan chain $chain: [llength $flops] flops, [lindex $flops 0] to [lindex $flops end]"
}

# Scan enable tree
source $::env(KMTT_FLOW)/scan_enable_tree.tcl

# Port buffers, the scan_out buffers among them, at their pins
source $::env(KMTT_FLOW)/port_buffers.tcl
