name,figure,value
sf_bank,bench_local_throughput_permille,1000
sf_bank,bench_lookup_latency_cycles,7
sf_bank,bench_snoop_latency_cycles,7
sf_bank,bench_snoop_throughput_permille,1000
sf_bank,cell_area_um2,2566.23
sf_bank,core_area_um2,6833.94
sf_bank,die_area_um2,6974.55
sf_bank,excepted_endpoints,0
sf_bank,exceptions,3
sf_bank,hold_slack_ns,0.012142
sf_bank,period_ns,1.111
sf_bank,power_mw,23.8816
sf_bank,setup_slack_ns,0.074262
sf_bank,synth_cells,11832
sf_bank,timed_endpoints,18431
sf_bank,wire_length_um,91765.3
sf_top,bench_local_throughput_permille,1000
sf_top,bench_lookup_latency_cycles,7
sf_top,bench_snoop_latency_cycles,7
sf_top,bench_snoop_throughput_permille,1000
sf_top,cell_area_um2,2500.81
sf_top,core_area_um2,83338.6
sf_top,die_area_um2,84286.7
sf_top,excepted_endpoints,7070
sf_top,exceptions,22
sf_top,hold_slack_ns,0.013621
sf_top,max_delays_ns,15.111
sf_top,multicycles,17
sf_top,period_ns,1.111
sf_top,power_mw,198.42
sf_top,setup_slack_ns,0.105198
sf_top,synth_cells,10742
sf_top,timed_endpoints,14228
sf_top,wire_length_um,235680
