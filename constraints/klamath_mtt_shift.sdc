# ============================================================================
# klamath_mtt_shift.sdc : scan shift mode constraints
# ============================================================================

# Clocks
set core_period 10000.0
set ring_period 10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk ring_clk}]

# Test controls
# Scan shift: every flop takes its scan input and the macros are disabled.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the tester holds the resets.
set_case_analysis 1 [get_ports test_mode]

# Port budgets outside the block
set rx_budget     [expr {ceil(0.4 * $core_period)}]
set tx_budget     $rx_budget
set walker_budget $rx_budget
set ring_budget   [expr {ceil(0.4 * $ring_period)}]
set test_budget   $rx_budget

source [file join [file dirname [file normalize [info script]]] klamath_mtt_common.sdc]
