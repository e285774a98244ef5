name,figure,value
sf_bank,bench_local_throughput_permille,1000
sf_bank,bench_lookup_latency_cycles,7
sf_bank,bench_snoop_latency_cycles,7
sf_bank,bench_snoop_throughput_permille,1000
sf_bank,cell_area_um2,2590.98
sf_bank,core_area_um2,6851.35
sf_bank,die_area_um2,6966.52
sf_bank,excepted_endpoints,0
sf_bank,exceptions,3
sf_bank,hold_slack_ns,0.013612
sf_bank,period_ns,1.111
sf_bank,power_mw,24.1608
sf_bank,setup_slack_ns,0.078417
sf_bank,synth_cells,11809
sf_bank,timed_endpoints,18431
sf_bank,wire_length_um,100531
