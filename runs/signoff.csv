name,figure,value
klamath_mtt,bench_dr03_full_rx_lookups_per_cycle,0.995
klamath_mtt,bench_dr03_rx_lookups_per_cycle,0.695
klamath_mtt,bench_dr03_tx_lookups_per_cycle,0.775
klamath_mtt,bench_lookups_per_cycle,1.386
klamath_mtt,bench_uncontended_latency_cycles,5
klamath_mtt,bench_workload_end_ns,29545.8
klamath_mtt,bench_workload_maintenance_percent,5.5
klamath_mtt,bench_workload_start_ns,7305.8
klamath_mtt,cell_area_um2,6323.26
klamath_mtt,core_area_um2,26845.9
klamath_mtt,die_area_um2,28319.3
klamath_mtt,excepted_endpoints,3406
klamath_mtt,exceptions,10
klamath_mtt,hold_slack_ns,0.010121
klamath_mtt,max_delays_ns,11.111
klamath_mtt,period_ns,1.111
klamath_mtt,power_mw,58.2906
klamath_mtt,setup_slack_ns,0.004748
klamath_mtt,synth_cells,45272
klamath_mtt,timed_endpoints,25364
klamath_mtt,wire_length_um,441130
