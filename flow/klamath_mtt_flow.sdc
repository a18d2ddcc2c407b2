# ============================================================================
# klamath_mtt_flow.sdc : implementation constraints, functional and shift
# ============================================================================

source $::env(KMTT_ROOT)/constraints/klamath_mtt_func.sdc

# Scan enable
# scan_en is left free during implementation, so that the shift paths
# through the scan inputs are timed at the core clock and get hold repair.
unset_case_analysis [get_ports scan_en]
# scan_en only changes between shift cycles at 10 ns, so its paths are not
# held to the core period.
set_false_path -setup -from [get_ports scan_en]
