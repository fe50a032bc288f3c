name,figure,value
nisyros_mac,bench_idle_end_ns,3242.7
nisyros_mac,bench_idle_start_ns,419.7
nisyros_mac,bench_line_rate_end_ns,6135.3
nisyros_mac,bench_line_rate_start_ns,231.5
nisyros_mac,bench_rx_bytes_per_cycle,32
nisyros_mac,bench_rx_latency_cycles,12
nisyros_mac,bench_tx_bytes_per_cycle,32.001
nisyros_mac,bench_tx_gap_rule_mean_loss_pct,0.348
nisyros_mac,bench_tx_gap_rule_worst_loss_pct,4.545
nisyros_mac,cell_area_um2,14825.6
nisyros_mac,core_area_um2,33592.3
nisyros_mac,die_area_um2,35869.1
nisyros_mac,excepted_endpoints,48
nisyros_mac,exceptions,10
nisyros_mac,hold_slack_ns,0.007347
nisyros_mac,max_delays_ns,0.941
nisyros_mac,period_ns,0.941
nisyros_mac,power_mw,131.676
nisyros_mac,setup_slack_ns,0.012349
nisyros_mac,synth_cells,85272
nisyros_mac,timed_endpoints,85638
nisyros_mac,wire_length_um,699225
