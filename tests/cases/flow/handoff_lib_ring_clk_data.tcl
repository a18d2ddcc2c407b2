# ============================================================================
# handoff_lib_ring_clk_data.tcl : bad case, ring_clk not a clock at FF
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
set lib [read_view klamath_mtt_ff.lib]
regsub {(pin\("ring_clk"\)\s*\{[^{}]*?)\n\s*clock : true;} $lib {\1} lib
write_view klamath_mtt_ff.lib $lib
