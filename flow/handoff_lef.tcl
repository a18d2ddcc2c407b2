# ============================================================================
# handoff_lef.tcl : abstract LEF of the block
# ============================================================================

read_db $::env(KMTT_ODB)

# The routed block leaves no usable track on M1 to M7, and M8 and M9 hold
# its supply straps, so every layer that it uses is blocked whole. The top
# reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(KMTT_VIEWS)/klamath_mtt.lef
