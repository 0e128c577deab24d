name,figure,value
rim,bench_engine_cycles,3421
rim,bench_latency_max_cycles,7360
rim,bench_latency_min_cycles,7360
rim,cell_area_um2,1.8968e+06
rim,core_area_um2,5.42182e+06
rim,die_area_um2,5.51035e+06
rim,excepted_endpoints,29534
rim,exceptions,10
rim,hold_slack_ns,0.078888
rim,max_delays_ns,8.695
rim,period_ns,8.695
rim,power_mw,113.39
rim,setup_slack_ns,0.342272
rim,synth_cells,92143
rim,timed_endpoints,84461
rim,wire_length_um,5.75986e+06
