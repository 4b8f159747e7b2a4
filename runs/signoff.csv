name,figure,value
brx,bench_bits_per_d4_cycle,1
brx,bench_latency_cycles,2326
brx,cell_area_um2,977160
brx,core_area_um2,2.89922e+06
brx,die_area_um2,2.89922e+06
brx,excepted_endpoints,16461
brx,exceptions,17
brx,hold_slack_ns,0.047656
brx,max_delays_ns,67.353
brx,multicycles,3
brx,period_ns,7.353
brx,power_mw,37.2947
brx,setup_slack_ns,0.231337
brx,synth_cells,90434
brx,timed_endpoints,44320
brx,wire_length_um,2.41688e+06
