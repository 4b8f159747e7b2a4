name,figure,value
brx,bench_bits_per_d4_cycle,1
brx,bench_latency_cycles,2326
brx,cell_area_um2,1.01983e+06
brx,core_area_um2,2.8761e+06
brx,die_area_um2,2.89922e+06
brx,excepted_endpoints,17131
brx,exceptions,17
brx,hold_slack_ns,0.050758
brx,max_delays_ns,67.353
brx,multicycles,3
brx,period_ns,7.353
brx,power_mw,38.6327
brx,setup_slack_ns,0.47396
brx,synth_cells,95351
brx,timed_endpoints,45912
brx,wire_length_um,2.52807e+06
