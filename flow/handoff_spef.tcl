# ============================================================================
# handoff_spef.tcl : extracted parasitics of the block
# ============================================================================

read_db $::env(KMTT_ODB)
set block [ord::get_db_block]
set spef  $::env(KMTT_VIEWS)/klamath_mtt_$::env(KMTT_RC_CORNER).spef
file delete $spef

# Routed signal nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "routed signal nets: $routed of [llength [$block getNets]]"

# The kit has one set of extraction rules, so one RC corner.
# extract_parasitics leaves a capacitance summary in the working directory,
# so it runs in a scratch folder.
if {$routed} {
  cd $::env(KMTT_SCRATCH)
  define_process_corner -ext_model_index 0 $::env(KMTT_RC_CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} elseif {$::env(KMTT_ROUTED)} {
  utl::error FLW 961 "the routed database has no signal wires to extract"
} else {
  # A placed database gives the placement estimate instead.
  utl::warn FLW 962 "no signal wires: the SPEF holds placement estimates"
  foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}

if {![file exists $spef] || [file size $spef] == 0} {
  utl::error FLW 963 "no parasitics written to $spef"
}
