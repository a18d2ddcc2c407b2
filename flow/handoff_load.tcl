# ============================================================================
# handoff_load.tcl : corner libraries, database and parasitics
# ============================================================================

# Libraries of each corner in KMTT_CORNERS
# The SRAM views are typical only and serve every corner.
set kit_corners {ss WC tt TC ff BC}
set corners     $::env(KMTT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get $kit_corners $corner]
  foreach file [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(KMTT_ODB)

# One extracted SPEF for every corner
# A session that sets port loads reads the SPEF itself afterwards, because
# the parasitics are reduced with the loads of the moment and keep them.
proc read_block_spef {} {
  foreach corner $::env(KMTT_CORNERS) {
    read_spef -corner $corner $::env(KMTT_SPEF)
  }
}
if {![info exists ::env(KMTT_SPEF_LATER)]} {
  read_block_spef
}
