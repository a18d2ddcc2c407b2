# ============================================================================
# handoff_model_setup_shifted.tcl : bad case, one setup arc 50 ps too small
# ============================================================================

# The SS model promises tx_rsp_ready a setup constraint 50 ps smaller than
# the block's own timing gives, so make handoff-model-check must flag that
# port's setup arc.
source [file join [file dirname [info script]] handoff_common.tcl]
set lib [read_view klamath_mtt_ss.lib]
set start [string first {pin("tx_rsp_ready")} $lib]
set setup [string first {timing_type : setup_rising;} $lib $start]
foreach table {rise_constraint fall_constraint} {
  set at [string first "${table}(scalar)" $lib $setup]
  regexp -start $at -indices {values\("([-0-9.]+)"\)} $lib -> span
  lassign $span first last
  set value [string range $lib $first $last]
  set lib [string replace $lib $first $last [format %.5f [expr {$value - 50.0}]]]
}
write_view klamath_mtt_ss.lib $lib
