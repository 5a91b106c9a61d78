name,figure,value
ptw,bench_hit_latency_cycles,5
ptw,bench_lookup_mps,800
ptw,cell_area_um2,9441.25
ptw,core_area_um2,45023
ptw,die_area_um2,46913.8
ptw,excepted_endpoints,7422
ptw,exceptions,12
ptw,hold_slack_ns,0.008397
ptw,max_delays_ns,11.25
ptw,period_ns,1.25
ptw,power_mw,82.2533
ptw,setup_slack_ns,0.089937
ptw,synth_cells,49773
ptw,timed_endpoints,47772
ptw,wire_length_um,797150
ptw-eco,bench_hit_latency_cycles,5
ptw-eco,bench_lookup_mps,800
ptw-eco,cell_area_um2,9586.83
ptw-eco,core_area_um2,45023
ptw-eco,die_area_um2,46913.8
ptw-eco,excepted_endpoints,7468
ptw-eco,exceptions,12
ptw-eco,hold_slack_ns,0.008399
ptw-eco,max_delays_ns,11.25
ptw-eco,period_ns,1.25
ptw-eco,power_mw,82.3409
ptw-eco,setup_slack_ns,0.037987
ptw-eco,synth_cells,49853
ptw-eco,timed_endpoints,47864
ptw-eco,wire_length_um,846122
