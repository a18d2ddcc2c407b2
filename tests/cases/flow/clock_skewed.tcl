# ============================================================================
# clock_skewed.tcl : bad case, a tag macro clocked through delay cells
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set stages     4

# Tag macro of the first bank by name
set tags {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tags [list [$inst getName] $inst]
  }
}
set macro [lindex [lsort -index 0 $tags] 0 1]
if {$macro eq "" || $delay_cell eq "NULL"} {
  error "clock_skewed: no fakeram_256x128 instance or no HB4xp67 cell"
}

# Delay chain between the clock net and the macro's clk pin
set clock_pin [$macro findITerm clk]
set net       [$clock_pin getNet]
lassign [$clock_pin getAvgXY] found x y
$clock_pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $delay_cell clock_skew_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_skew_net_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock_skewed: [$macro getName]/clk behind $stages HB4xp67 delay cells"
write_bad
