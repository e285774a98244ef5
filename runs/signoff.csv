name,figure,value
sf_bank,bench_local_throughput_permille,1000
sf_bank,bench_lookup_latency_cycles,7
sf_bank,bench_snoop_latency_cycles,7
sf_bank,bench_snoop_throughput_permille,1000
sf_bank,cell_area_um2,2429.26
sf_bank,core_area_um2,6833.94
sf_bank,die_area_um2,6974.55
sf_bank,excepted_endpoints,0
sf_bank,exceptions,3
sf_bank,hold_slack_ns,0.014047
sf_bank,period_ns,1
sf_bank,power_mw,25.292
sf_bank,setup_slack_ns,0.085889
sf_bank,synth_cells,11624
sf_bank,timed_endpoints,18185
sf_bank,wire_length_um,88634.7
sf_bank_512,bench_local_throughput_permille,1000
sf_bank_512,bench_lookup_latency_cycles,7
sf_bank_512,bench_snoop_latency_cycles,7
sf_bank_512,bench_snoop_throughput_permille,1000
sf_bank_512,cell_area_um2,3136.62
sf_bank_512,core_area_um2,10880.8
sf_bank_512,die_area_um2,11104.6
sf_bank_512,excepted_endpoints,0
sf_bank_512,exceptions,3
sf_bank_512,hold_slack_ns,0.01365
sf_bank_512,period_ns,1
sf_bank_512,power_mw,49.2609
sf_bank_512,setup_slack_ns,0.034361
sf_bank_512,synth_cells,16336
sf_bank_512,timed_endpoints,22943
sf_bank_512,wire_length_um,127638
sf_bank_eco,bench_local_throughput_permille,1000
sf_bank_eco,bench_lookup_latency_cycles,7
sf_bank_eco,bench_snoop_latency_cycles,7
sf_bank_eco,bench_snoop_throughput_permille,1000
sf_bank_eco,cell_area_um2,2446
sf_bank_eco,core_area_um2,6833.94
sf_bank_eco,die_area_um2,6974.55
sf_bank_eco,excepted_endpoints,0
sf_bank_eco,exceptions,3
sf_bank_eco,hold_slack_ns,0.013139
sf_bank_eco,period_ns,1
sf_bank_eco,power_mw,25.4989
sf_bank_eco,setup_slack_ns,0.0934
sf_bank_eco,synth_cells,12069
sf_bank_eco,timed_endpoints,18524
sf_bank_eco,wire_length_um,90217.7
sf_top,bench_local_throughput_permille,1000
sf_top,bench_lookup_latency_cycles,7
sf_top,bench_snoop_latency_cycles,7
sf_top,bench_snoop_throughput_permille,1000
sf_top,cell_area_um2,2594.57
sf_top,core_area_um2,83559.2
sf_top,die_area_um2,84508.6
sf_top,excepted_endpoints,7396
sf_top,exceptions,22
sf_top,hold_slack_ns,0.013249
sf_top,max_delays_ns,15
sf_top,multicycles,19
sf_top,period_ns,1
sf_top,power_mw,208.649
sf_top,setup_slack_ns,0.083002
sf_top,synth_cells,11103
sf_top,timed_endpoints,14558
sf_top,wire_length_um,261063
sf_top_512,bench_local_throughput_permille,1000
sf_top_512,bench_lookup_latency_cycles,7
sf_top_512,bench_snoop_latency_cycles,7
sf_top_512,bench_snoop_throughput_permille,1000
sf_top_512,cell_area_um2,2748.85
sf_top_512,core_area_um2,128693
sf_top_512,die_area_um2,130155
sf_top_512,excepted_endpoints,7410
sf_top_512,exceptions,22
sf_top_512,hold_slack_ns,0.014036
sf_top_512,max_delays_ns,15
sf_top_512,multicycles,19
sf_top_512,period_ns,1
sf_top_512,power_mw,401.108
sf_top_512,setup_slack_ns,0.018521
sf_top_512,synth_cells,11213
sf_top_512,timed_endpoints,14588
sf_top_512,wire_length_um,314301
sf_top_eco,bench_local_throughput_permille,1000
sf_top_eco,bench_lookup_latency_cycles,7
sf_top_eco,bench_snoop_latency_cycles,7
sf_top_eco,bench_snoop_throughput_permille,1000
sf_top_eco,cell_area_um2,2582.16
sf_top_eco,core_area_um2,83559.2
sf_top_eco,die_area_um2,84508.6
sf_top_eco,excepted_endpoints,7324
sf_top_eco,exceptions,22
sf_top_eco,hold_slack_ns,0.012557
sf_top_eco,max_delays_ns,15
sf_top_eco,multicycles,19
sf_top_eco,period_ns,1
sf_top_eco,power_mw,210.212
sf_top_eco,setup_slack_ns,0.058265
sf_top_eco,synth_cells,11010
sf_top_eco,timed_endpoints,14525
sf_top_eco,wire_length_um,242052
