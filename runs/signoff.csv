name,figure,value
hitclust,bench_workload_cycles,9000
hitclust,bench_workload_hits,4500
hitclust,cell_area_um2,1.04495e+06
hitclust,core_area_um2,6.74228e+06
hitclust,cycles_per_hit,2
hitclust,die_area_um2,1.09396e+07
hitclust,excepted_endpoints,1276
hitclust,exceptions,11
hitclust,hold_slack_ns,0.060759
hitclust,max_delays_ns,11.764
hitclust,multicycles,3
hitclust,period_ns,11.764
hitclust,power_mw,118.178
hitclust,setup_slack_ns,0.251375
hitclust,synth_cells,99141
hitclust,timed_endpoints,54176
hitclust,wire_length_um,4.31618e+06
