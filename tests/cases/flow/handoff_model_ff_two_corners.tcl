# ============================================================================
# handoff_model_ff_two_corners.tcl : bad case, FF model with SS loaded
# ============================================================================

# flow/handoff_liberty.tcl with SS and FF in one session, writing the FF
# model only
source $::env(KMTT_ROOT)/flow/handoff_load.tcl

proc set_driving_cell {args} {}
proc set_load {args} {}

set ::clock_tree_built 1
read_sdc $::env(KMTT_ROOT)/constraints/klamath_mtt_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -scene ff -library_name klamath_mtt_ff -cell_name klamath_mtt \
  $::env(KMTT_CASE_LIB)
