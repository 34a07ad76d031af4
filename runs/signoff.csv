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
wpe_a1,bench_engines,4
wpe_a1,bench_latency_cycles,48
wpe_a1,bench_pairs_per_32_cycles,4
wpe_a1,cell_area_um2,15310.7
wpe_a1,core_area_um2,101337
wpe_a1,die_area_um2,104164
wpe_a1,eco_changes,2
wpe_a1,excepted_endpoints,336
wpe_a1,exceptions,18
wpe_a1,hold_slack_ns,0.011648
wpe_a1,max_delays_ns,0.6734
wpe_a1,period_ns,0.6734
wpe_a1,power_mw,284.719
wpe_a1,setup_slack_ns,0.005796
wpe_a1,synth_cells,77018
wpe_a1,throughput_per_engine,1
wpe_a1,timed_endpoints,80876
wpe_a1,wire_length_um,1.26929e+06
wpe_b0,bench_engines,4
wpe_b0,bench_latency_cycles,48
wpe_b0,bench_pairs_per_32_cycles,4
wpe_b0,cell_area_um2,15347.7
wpe_b0,core_area_um2,101337
wpe_b0,die_area_um2,104164
wpe_b0,eco_changes,685
wpe_b0,excepted_endpoints,336
wpe_b0,exceptions,18
wpe_b0,hold_slack_ns,0.009988
wpe_b0,max_delays_ns,0.6734
wpe_b0,period_ns,0.6734
wpe_b0,power_mw,284.794
wpe_b0,setup_slack_ns,-0.041762
wpe_b0,synth_cells,77378
wpe_b0,throughput_per_engine,1
wpe_b0,timed_endpoints,80914
wpe_b0,wire_length_um,1.27933e+06
wpe_b0_flow,bench_engines,4
wpe_b0_flow,bench_latency_cycles,48
wpe_b0_flow,bench_pairs_per_32_cycles,4
wpe_b0_flow,cell_area_um2,15716.6
wpe_b0_flow,core_area_um2,101337
wpe_b0_flow,die_area_um2,104164
wpe_b0_flow,excepted_endpoints,336
wpe_b0_flow,exceptions,18
wpe_b0_flow,hold_slack_ns,0.011079
wpe_b0_flow,max_delays_ns,0.6734
wpe_b0_flow,period_ns,0.6734
wpe_b0_flow,power_mw,285.968
wpe_b0_flow,setup_slack_ns,0.004208
wpe_b0_flow,synth_cells,77378
wpe_b0_flow,throughput_per_engine,1
wpe_b0_flow,timed_endpoints,80914
wpe_b0_flow,wire_length_um,1.26806e+06
wpe_margin,bench_engines,4
wpe_margin,bench_latency_cycles,48
wpe_margin,bench_pairs_per_32_cycles,4
wpe_margin,cell_area_um2,15324.4
wpe_margin,core_area_um2,101337
wpe_margin,die_area_um2,104164
wpe_margin,eco_changes,244
wpe_margin,excepted_endpoints,336
wpe_margin,exceptions,18
wpe_margin,hold_slack_ns,0.011674
wpe_margin,max_delays_ns,0.6734
wpe_margin,period_ns,0.6734
wpe_margin,power_mw,284.761
wpe_margin,setup_slack_ns,0.006427
wpe_margin,synth_cells,77798
wpe_margin,throughput_per_engine,1
wpe_margin,timed_endpoints,80906
wpe_margin,wire_length_um,1.27671e+06
