name,figure,value
rim,bench_engine_cycles,3421
rim,bench_latency_max_cycles,7360
rim,bench_latency_min_cycles,7360
rim,cell_area_um2,1.91724e+06
rim,core_area_um2,5.42182e+06
rim,die_area_um2,5.51035e+06
rim,excepted_endpoints,29594
rim,exceptions,10
rim,hold_slack_ns,0.07264
rim,max_delays_ns,8.695
rim,period_ns,8.695
rim,power_mw,106.764
rim,setup_slack_ns,0.166604
rim,synth_cells,92143
rim,timed_endpoints,84491
rim,wire_length_um,5.83168e+06
