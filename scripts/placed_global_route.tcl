# ============================================================================
# placed_global_route.tcl : global route of a placed database
# ============================================================================

# Judges a placement before the clock tree: the clock nets route as
# signals. Reads KMTT_ODB, writes KMTT_GUIDES and the congestion report
# beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KMTT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(KMTT_FLOW)/route_setup.tcl

global_route -guide_file $::env(KMTT_GUIDES) \
  -congestion_iterations 30 \
  -congestion_report_file [file rootname $::env(KMTT_GUIDES)]_congestion.rpt \
  -verbose
