# ============================================================================
# klamath_mtt_common.sdc : ports, derates and crossings of every mode
# ============================================================================

# Port groups
proc interface_ports {direction patterns {excluded {}}} {
  set found {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq $direction && $name ni $excluded} {
      lappend found $port
    }
  }
  return $found
}

set ring_chain    {scan_in[18] scan_out[18]}
set rx_inputs     [interface_ports input  {rx_*}]
set rx_outputs    [interface_ports output {rx_*}]
set tx_inputs     [interface_ports input  {tx_*}]
set tx_outputs    [interface_ports output {tx_*}]
set walker_inputs [interface_ports input  {fill_* miss_* inv_*}]
set walker_output [interface_ports output {fill_* miss_* inv_*}]
set ring_inputs   [interface_ports input  {ring_in_* ring_node_id* scan_in[18]}]
set ring_outputs  [interface_ports output {ring_out_* scan_out[18]}]
set test_inputs   [interface_ports input  {scan_en test_mode scan_in*}  $ring_chain]
set test_outputs  [interface_ports output {scan_out*}                   $ring_chain]
set reset_inputs  [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their instances carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port delays, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Receive lookup port
set_input_delay  {*}$core_arrival -max $rx_budget     $rx_inputs
set_input_delay  {*}$core_arrival -min 0.0            $rx_inputs
set_output_delay {*}$core_arrival -max $rx_budget     $rx_outputs
set_output_delay {*}$core_arrival -min 0.0            $rx_outputs

# Transmit lookup port
set_input_delay  {*}$core_arrival -max $tx_budget     $tx_inputs
set_input_delay  {*}$core_arrival -min 0.0            $tx_inputs
set_output_delay {*}$core_arrival -max $tx_budget     $tx_outputs
set_output_delay {*}$core_arrival -min 0.0            $tx_outputs

# Fill, miss and invalidation ports
set_input_delay  {*}$core_arrival -max $walker_budget $walker_inputs
set_input_delay  {*}$core_arrival -min 0.0            $walker_inputs
set_output_delay {*}$core_arrival -max $walker_budget $walker_output
set_output_delay {*}$core_arrival -min 0.0            $walker_output

# Register ring and the ring scan chain
set_input_delay  {*}$ring_arrival -max $ring_budget   $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0            $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget   $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0            $ring_outputs

# Test controls and core scan chains
set_input_delay  {*}$core_arrival -max $test_budget   $test_inputs
set_input_delay  {*}$core_arrival -min 0.0            $test_inputs
set_output_delay {*}$core_arrival -max $test_budget   $test_outputs
set_output_delay {*}$core_arrival -min 0.0            $test_outputs

# Asynchronous resets
# rst_n and ring_rst_n have no clock. In functional mode only the first
# stages of the reset synchronizers sample them, and in shift mode the
# tester holds them, so each path is bounded to one core period with no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring handshake crossings
# The request and acknowledge toggles pass through kmtt_sync_2ff, and the
# request and response data stay stable until the toggle has been seen, so
# every path between the clocks is bounded to one core period with no hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
