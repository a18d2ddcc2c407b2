# ============================================================================
# handoff_spef_empty.tcl : bad case, an empty SPEF
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
foreach path [glob [file join $::env(KMTT_VIEWS) *.spef]] {
  write_view [file tail $path] ""
}
