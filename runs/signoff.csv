name,figure,value
lnk_port,bench_cycles,26769
lnk_port,bench_mixed_rate_rx_gbps,256.08
lnk_port,bench_mixed_rate_tx_gbps,256.26
lnk_port,bench_rx_gbps,256.08
lnk_port,bench_timeout_cycles,11
lnk_port,bench_two_flit_rate_rx_gbps,256.08
lnk_port,bench_two_flit_rate_tx_gbps,256.26
lnk_port,bench_tx_gbps,256.26
lnk_port,cell_area_um2,21428
lnk_port,core_area_um2,75483.6
lnk_port,die_area_um2,76692
lnk_port,excepted_endpoints,1828
lnk_port,exceptions,24
lnk_port,hold_slack_ns,0.009841
lnk_port,max_delays_ns,0.5
lnk_port,period_ns,0.74
lnk_port,power_mw,312.057
lnk_port,setup_slack_ns,0.020672
lnk_port,synth_cells,106105
lnk_port,timed_endpoints,126544
lnk_port,wire_length_um,1.42959e+06
lnk_port_busy_limit,bench_cycles,26769
lnk_port_busy_limit,bench_mixed_rate_rx_gbps,256.08
lnk_port_busy_limit,bench_mixed_rate_tx_gbps,256.26
lnk_port_busy_limit,bench_rx_gbps,256.08
lnk_port_busy_limit,bench_timeout_cycles,11
lnk_port_busy_limit,bench_two_flit_rate_rx_gbps,256.08
lnk_port_busy_limit,bench_two_flit_rate_tx_gbps,256.26
lnk_port_busy_limit,bench_tx_gbps,256.26
lnk_port_busy_limit,cell_area_um2,21771
lnk_port_busy_limit,core_area_um2,75483.6
lnk_port_busy_limit,die_area_um2,76692
lnk_port_busy_limit,excepted_endpoints,1828
lnk_port_busy_limit,exceptions,24
lnk_port_busy_limit,hold_slack_ns,0.010133
lnk_port_busy_limit,max_delays_ns,0.5
lnk_port_busy_limit,period_ns,0.74
lnk_port_busy_limit,power_mw,313.001
lnk_port_busy_limit,setup_slack_ns,0.009327
lnk_port_busy_limit,synth_cells,105205
lnk_port_busy_limit,timed_endpoints,127960
lnk_port_busy_limit,wire_length_um,1.4146e+06
lnk_port_pod64,bench_cycles,27312
lnk_port_pod64,bench_mixed_rate_rx_gbps,256.08
lnk_port_pod64,bench_mixed_rate_tx_gbps,256.26
lnk_port_pod64,bench_round_trip_ns,1233
lnk_port_pod64,bench_round_trip_rx_gbps,256.08
lnk_port_pod64,bench_round_trip_tx_gbps,251.38
lnk_port_pod64,bench_rx_gbps,256.08
lnk_port_pod64,bench_timeout_cycles,12
lnk_port_pod64,bench_two_flit_rate_rx_gbps,256.08
lnk_port_pod64,bench_two_flit_rate_tx_gbps,256.26
lnk_port_pod64,bench_tx_gbps,256.26
lnk_port_pod64,cell_area_um2,25129.5
lnk_port_pod64,core_area_um2,95001.4
lnk_port_pod64,die_area_um2,96356.6
lnk_port_pod64,hold_slack_ns,0.011518
lnk_port_pod64,period_ns,0.74
lnk_port_pod64,power_mw,356.977
lnk_port_pod64,setup_slack_ns,0.01584
lnk_port_pod64,synth_cells,126262
lnk_port_pod64,wire_length_um,1.61057e+06
