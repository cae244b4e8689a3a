name,figure,value
hitclust,bench_workload_cycles,9000
hitclust,bench_workload_hits,4500
hitclust,cell_area_um2,927801
hitclust,core_area_um2,6.5703e+06
hitclust,cycles_per_hit,2
hitclust,die_area_um2,1.08204e+07
hitclust,excepted_endpoints,1296
hitclust,exceptions,11
hitclust,hold_slack_ns,0.079012
hitclust,max_delays_ns,11.764
hitclust,multicycles,3
hitclust,period_ns,11.764
hitclust,power_mw,143.362
hitclust,setup_slack_ns,0.057475
hitclust,synth_cells,53155
hitclust,timed_endpoints,49882
hitclust,wire_length_um,4.21007e+06
