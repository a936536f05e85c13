name,figure,value
melkweg_wc,bench_admit_latency,5
melkweg_wc,bench_destage_cycles,4096
melkweg_wc,bench_fabric_latency,2
melkweg_wc,bench_lookup_cycles,2
melkweg_wc,cell_area_um2,7333.87
melkweg_wc,core_area_um2,42830.2
melkweg_wc,die_area_um2,43784.3
melkweg_wc,excepted_endpoints,24
melkweg_wc,exceptions,6
melkweg_wc,hold_slack_ns,0.0029
melkweg_wc,max_delays_ns,1.111
melkweg_wc,period_ns,1.111
melkweg_wc,power_mw,91.3303
melkweg_wc,setup_slack_ns,0.004155
melkweg_wc,synth_cells,39365
melkweg_wc,timed_endpoints,36670
melkweg_wc,wire_length_um,589033
melkweg_wc-zero_counters,bench_admit_latency,5
melkweg_wc-zero_counters,bench_destage_cycles,4096
melkweg_wc-zero_counters,bench_fabric_latency,2
melkweg_wc-zero_counters,bench_lookup_cycles,2
melkweg_wc-zero_counters,cell_area_um2,7345.33
melkweg_wc-zero_counters,core_area_um2,42830.2
melkweg_wc-zero_counters,die_area_um2,43784.3
melkweg_wc-zero_counters,excepted_endpoints,24
melkweg_wc-zero_counters,exceptions,6
melkweg_wc-zero_counters,hold_slack_ns,0.003151
melkweg_wc-zero_counters,max_delays_ns,1.111
melkweg_wc-zero_counters,period_ns,1.111
melkweg_wc-zero_counters,power_mw,91.3333
melkweg_wc-zero_counters,setup_slack_ns,0.005161
melkweg_wc-zero_counters,synth_cells,39397
melkweg_wc-zero_counters,timed_endpoints,36675
melkweg_wc-zero_counters,wire_length_um,595389
melkweg_wc_d16,bench_admit_latency,5
melkweg_wc_d16,bench_destage_cycles,4096
melkweg_wc_d16,bench_fabric_latency,2
melkweg_wc_d16,bench_lookup_cycles,2
melkweg_wc_d16,cell_area_um2,7851.33
melkweg_wc_d16,core_area_um2,44103.9
melkweg_wc_d16,die_area_um2,45072
melkweg_wc_d16,excepted_endpoints,24
melkweg_wc_d16,exceptions,6
melkweg_wc_d16,hold_slack_ns,0.005596
melkweg_wc_d16,max_delays_ns,1.111
melkweg_wc_d16,period_ns,1.111
melkweg_wc_d16,power_mw,91.8082
melkweg_wc_d16,setup_slack_ns,0.008661
melkweg_wc_d16,synth_cells,42126
melkweg_wc_d16,timed_endpoints,38759
melkweg_wc_d16,wire_length_um,617401
