name,figure,value
wpe,bench_engines,4
wpe,bench_latency_cycles,48
wpe,bench_pairs_per_32_cycles,4
wpe,cell_area_um2,15310.7
wpe,core_area_um2,101337
wpe,die_area_um2,104164
wpe,excepted_endpoints,336
wpe,exceptions,18
wpe,hold_slack_ns,0.011648
wpe,max_delays_ns,0.6734
wpe,period_ns,0.6734
wpe,power_mw,284.718
wpe,setup_slack_ns,0.005796
wpe,synth_cells,77605
wpe,throughput_per_engine,1
wpe,timed_endpoints,80874
wpe,wire_length_um,1.26856e+06
