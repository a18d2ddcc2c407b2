# ============================================================================
# cts_setup.tcl : clock tree plan ahead of the tree builder
# ============================================================================

# Clock wire estimate
# The tree is routed on M5 and above, so the builder sizes its branches
# with M5 resistance and not the platform's mixed-layer average.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The builder puts SRAMs on a tree of their own and clocks them far from
# the registers. Their clock pins leave the clock net here and are hung
# on the register tree after the build (cts_finish.tcl).
set ::kmtt_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "macro [$inst getName] has no clock net"
  }
  lappend ::kmtt_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::kmtt_macro_clocks] macro clock pins taken off the tree builder"

