# ============================================================================
# damage_common.tcl : read the good database, write the damaged copy
# ============================================================================

proc open_good {} {
  read_db $::env(KMTT_ODB)
  return [ord::get_db_block]
}

proc write_bad {} {
  write_db $::env(KMTT_BAD_ODB)
}
