# ============================================================================
# klamath_mtt_func.sdc : functional mode constraints
# ============================================================================

# Clocks
set core_period 1111.0
set ring_period 10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 33.4  [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {clk ring_clk}]

# Test controls
# Functional mode: scan shift off, reset synchronizers and clock gates in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Port budgets outside the block
set rx_budget     500.0
set tx_budget     610.0
set walker_budget 445.0
set ring_budget   [expr {ceil(0.4 * $ring_period)}]
set test_budget   [expr {ceil(0.4 * $core_period)}]

source [file join [file dirname [file normalize [info script]]] klamath_mtt_common.sdc]
