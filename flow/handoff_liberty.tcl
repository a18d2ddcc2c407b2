# ============================================================================
# handoff_liberty.tcl : timing model of the block at one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_load.tcl]

# write_timing_model adds a port's driving cell into every arc from that
# port, the clock ports included, so the constraints are read without it.
proc set_driving_cell {args} {}

# An output arc is the arrival at the pin less the port buffer's delay into
# the pin's own load, plus its delay into each load of the table. The
# constraints' output load would stay in the arrival, so it is left out.
proc set_load {args} {}

set ::clock_tree_built 1
read_sdc $::env(KMTT_ROOT)/constraints/klamath_mtt_func.sdc
set_propagated_clock [all_clocks]

set corner $::env(KMTT_CORNERS)
write_timing_model -library_name klamath_mtt_$corner -cell_name klamath_mtt \
  $::env(KMTT_VIEWS)/klamath_mtt_$corner.lib
