name,figure,value
brx,bench_bits_per_d4_cycle,1
brx,bench_latency_cycles,2326
brx,cell_area_um2,987358
brx,core_area_um2,2.89922e+06
brx,die_area_um2,2.89922e+06
brx,excepted_endpoints,2476
brx,exceptions,18
brx,hold_slack_ns,0.030112
brx,max_delays_ns,67.353
brx,multicycles,3
brx,period_ns,7.353
brx,power_mw,37.4186
brx,setup_slack_ns,0.023007
brx,synth_cells,90434
brx,timed_endpoints,37181
brx,wire_length_um,2.37212e+06
