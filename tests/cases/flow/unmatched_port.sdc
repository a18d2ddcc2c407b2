# ============================================================================
# unmatched_port.sdc : bad case, an exception on a missing port
# ============================================================================

source [file join [file dirname [file normalize [info script]]] ../../../constraints/klamath_mtt_func.sdc]

# A renamed port leaves this exception matching nothing.
set_false_path -from [get_ports rx_request_valid]
