name,figure,value
sf_bank,bench_local_throughput_permille,1000
sf_bank,bench_lookup_latency_cycles,7
sf_bank,bench_snoop_latency_cycles,7
sf_bank,bench_snoop_throughput_permille,1000
sf_bank,cell_area_um2,2442.3
sf_bank,core_area_um2,6833.94
sf_bank,die_area_um2,6974.55
sf_bank,excepted_endpoints,0
sf_bank,exceptions,3
sf_bank,hold_slack_ns,0.013139
sf_bank,period_ns,1
sf_bank,power_mw,25.4883
sf_bank,setup_slack_ns,0.085582
sf_bank,synth_cells,11940
sf_bank,timed_endpoints,18524
sf_bank,wire_length_um,89990.3
sf_bank_512,bench_local_throughput_permille,1000
sf_bank_512,bench_lookup_latency_cycles,7
sf_bank_512,bench_snoop_latency_cycles,7
sf_bank_512,bench_snoop_throughput_permille,1000
sf_bank_512,cell_area_um2,3189.64
sf_bank_512,core_area_um2,10880.8
sf_bank_512,die_area_um2,11104.6
sf_bank_512,excepted_endpoints,0
sf_bank_512,exceptions,3
sf_bank_512,hold_slack_ns,0.014335
sf_bank_512,period_ns,1
sf_bank_512,power_mw,49.3426
sf_bank_512,setup_slack_ns,0.043098
sf_bank_512,synth_cells,16541
sf_bank_512,timed_endpoints,23282
sf_bank_512,wire_length_um,129276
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
sf_top,cell_area_um2,2582.16
sf_top,core_area_um2,83559.2
sf_top,die_area_um2,84508.6
sf_top,excepted_endpoints,7318
sf_top,exceptions,22
sf_top,hold_slack_ns,0.012557
sf_top,max_delays_ns,15
sf_top,multicycles,19
sf_top,period_ns,1
sf_top,power_mw,210.209
sf_top,setup_slack_ns,0.058321
sf_top,synth_cells,10969
sf_top,timed_endpoints,14523
sf_top,wire_length_um,241444
sf_top_512,bench_local_throughput_permille,1000
sf_top_512,bench_lookup_latency_cycles,7
sf_top_512,bench_snoop_latency_cycles,7
sf_top_512,bench_snoop_throughput_permille,1000
sf_top_512,cell_area_um2,2667.6
sf_top_512,core_area_um2,128693
sf_top_512,die_area_um2,130155
sf_top_512,excepted_endpoints,7336
sf_top_512,exceptions,22
sf_top_512,hold_slack_ns,0.01391
sf_top_512,max_delays_ns,15
sf_top_512,multicycles,19
sf_top_512,period_ns,1
sf_top_512,power_mw,401.641
sf_top_512,setup_slack_ns,0.02464
sf_top_512,synth_cells,11002
sf_top_512,timed_endpoints,14552
sf_top_512,wire_length_um,299225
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
