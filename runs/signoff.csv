name,figure,value
kudu_sgw_base,bench_dirty_gbps,13.12
kudu_sgw_base,bench_snoop_lookups_per_cycle,1
kudu_sgw_base,bench_snoop_miss_latency_cycles,7
kudu_sgw_base,bench_upgrades_per_cycle,1
kudu_sgw_base,bench_window_end_ns,14138.1
kudu_sgw_base,bench_window_start_ns,1638.1
kudu_sgw_base,cell_area_um2,11106
kudu_sgw_base,core_area_um2,31500.7
kudu_sgw_base,die_area_um2,32463.2
kudu_sgw_base,excepted_endpoints,324
kudu_sgw_base,exceptions,16
kudu_sgw_base,hold_slack_ns,0.004375
kudu_sgw_base,max_delays_ns,1.25
kudu_sgw_base,period_ns,1.25
kudu_sgw_base,power_mw,74.3927
kudu_sgw_base,setup_slack_ns,0.050923
kudu_sgw_base,synth_cells,65001
kudu_sgw_base,timed_endpoints,54544
kudu_sgw_base,wire_length_um,818202
kudu_sgw_final,bench_dirty_gbps,13.12
kudu_sgw_final,bench_snoop_lookups_per_cycle,1
kudu_sgw_final,bench_snoop_miss_latency_cycles,7
kudu_sgw_final,bench_upgrades_per_cycle,1
kudu_sgw_final,bench_window_end_ns,14138.1
kudu_sgw_final,bench_window_start_ns,1638.1
kudu_sgw_final,cell_area_um2,11972.7
kudu_sgw_final,core_area_um2,31500.7
kudu_sgw_final,die_area_um2,32463.2
kudu_sgw_final,excepted_endpoints,684
kudu_sgw_final,exceptions,16
kudu_sgw_final,hold_slack_ns,0.005822
kudu_sgw_final,max_delays_ns,1.25
kudu_sgw_final,period_ns,1.25
kudu_sgw_final,power_mw,74.1033
kudu_sgw_final,setup_slack_ns,0.049931
kudu_sgw_final,synth_cells,71636
kudu_sgw_final,timed_endpoints,55982
kudu_sgw_final,wire_length_um,920581
