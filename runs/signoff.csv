name,figure,value
brx,bench_bits_per_d4_cycle,1
brx,bench_latency_cycles,2326
brx,cell_area_um2,1.00061e+06
brx,core_area_um2,2.90653e+06
brx,die_area_um2,2.92978e+06
brx,excepted_endpoints,16789
brx,exceptions,17
brx,hold_slack_ns,0.039597
brx,max_delays_ns,67.353
brx,multicycles,3
brx,period_ns,7.353
brx,power_mw,38.1981
brx,setup_slack_ns,0.508397
brx,synth_cells,93972
brx,timed_endpoints,45029
brx,wire_length_um,2.507e+06
