# ============================================================================
# handoff_sdc.tcl : constraints of one mode against the layout
# ============================================================================

source [file join [file dirname [info script]] handoff_load.tcl]

# The committed constraints place the port delays at the register nearest
# the mean clock arrival. Read with the tree built, they name that
# register's clock pin, which write_sdc then spells out.
set ::clock_tree_built 1
read_sdc $::env(KMTT_ROOT)/constraints/klamath_mtt_$::env(KMTT_MODE).sdc
write_sdc -no_timestamp $::env(KMTT_VIEWS)/klamath_mtt_$::env(KMTT_MODE).sdc
