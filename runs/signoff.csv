name,figure,value
allium_rxd,bench_ack_latency_cycles,5
allium_rxd,bench_segment_latency_cycles,10
allium_rxd,bench_segments_per_kcycle,1562
allium_rxd,cell_area_um2,19466.9
allium_rxd,core_area_um2,79179
allium_rxd,die_area_um2,81678.8
allium_rxd,excepted_endpoints,2162
allium_rxd,exceptions,8
allium_rxd,hold_slack_ns,0.00653
allium_rxd,max_delays_ns,1
allium_rxd,period_ns,1
allium_rxd,power_mw,182.126
allium_rxd,setup_slack_ns,0.011267
allium_rxd,synth_cells,92451
allium_rxd,timed_endpoints,94460
allium_rxd,wire_length_um,2.01815e+06
allium_rxd_revb,bench_ack_latency_cycles,5
allium_rxd_revb,bench_segment_latency_cycles,11
allium_rxd_revb,bench_segments_per_kcycle,1562
allium_rxd_revb,cell_area_um2,19376.8
allium_rxd_revb,core_area_um2,79179
allium_rxd_revb,die_area_um2,81678.8
allium_rxd_revb,excepted_endpoints,2144
allium_rxd_revb,exceptions,8
allium_rxd_revb,hold_slack_ns,0.004461
allium_rxd_revb,max_delays_ns,1
allium_rxd_revb,moved_cells_percent,0.00164936
allium_rxd_revb,period_ns,1
allium_rxd_revb,power_mw,182.104
allium_rxd_revb,setup_slack_ns,0.008121
allium_rxd_revb,synth_cells,91924
allium_rxd_revb,timed_endpoints,94350
allium_rxd_revb,wire_length_um,2.01887e+06
