name,figure,value
kudu_sgw_base,bench_dirty_gbps,14.29
kudu_sgw_base,bench_snoop_lookups_per_cycle,1
kudu_sgw_base,bench_snoop_miss_latency_cycles,7
kudu_sgw_base,bench_upgrades_per_cycle,1
kudu_sgw_base,cell_area_um2,10319.3
kudu_sgw_base,core_area_um2,29962.5
kudu_sgw_base,die_area_um2,30901.1
kudu_sgw_base,excepted_endpoints,324
kudu_sgw_base,exceptions,16
kudu_sgw_base,hold_slack_ns,0.008888
kudu_sgw_base,max_delays_ns,1.25
kudu_sgw_base,period_ns,1.25
kudu_sgw_base,power_mw,68.6686
kudu_sgw_base,setup_slack_ns,0.065937
kudu_sgw_base,synth_cells,57752
kudu_sgw_base,timed_endpoints,51502
kudu_sgw_base,wire_length_um,865044
