# ============================================================================
# unconstrained_outputs.sdc : bad case, clocks without port budgets
# ============================================================================

create_clock -name clk      -period 1111.0  [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
