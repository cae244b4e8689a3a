name,figure,value
hitclust,bench_workload_cycles,9000
hitclust,bench_workload_hits,4500
hitclust,cell_area_um2,1.05132e+06
hitclust,core_area_um2,6.78816e+06
hitclust,cycles_per_hit,2
hitclust,die_area_um2,1.10012e+07
hitclust,excepted_endpoints,1260
hitclust,exceptions,11
hitclust,hold_slack_ns,0.057991
hitclust,max_delays_ns,11.764
hitclust,multicycles,3
hitclust,period_ns,11.764
hitclust,power_mw,118.815
hitclust,setup_slack_ns,0.147734
hitclust,synth_cells,99141
hitclust,timed_endpoints,54184
hitclust,wire_length_um,4.35441e+06
