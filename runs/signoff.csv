name,figure,value
ptw,bench_hit_latency_cycles,5
ptw,bench_lookup_mps,800
ptw,cell_area_um2,9493.01
ptw,core_area_um2,45023
ptw,die_area_um2,46913.8
ptw,excepted_endpoints,7606
ptw,exceptions,12
ptw,hold_slack_ns,0.008965
ptw,max_delays_ns,11.25
ptw,period_ns,1.25
ptw,power_mw,82.581
ptw,setup_slack_ns,0.088241
ptw,synth_cells,50456
ptw,timed_endpoints,48140
ptw,wire_length_um,815512
ptw-eco,bench_hit_latency_cycles,5
ptw-eco,bench_lookup_mps,800
ptw-eco,cell_area_um2,9591.8
ptw-eco,core_area_um2,45023
ptw-eco,die_area_um2,46913.8
ptw-eco,excepted_endpoints,7652
ptw-eco,exceptions,12
ptw-eco,hold_slack_ns,0.008959
ptw-eco,max_delays_ns,11.25
ptw-eco,period_ns,1.25
ptw-eco,power_mw,82.6445
ptw-eco,setup_slack_ns,0.019859
ptw-eco,synth_cells,51879
ptw-eco,timed_endpoints,48232
ptw-eco,wire_length_um,843292
