name,figure,value
hitclust,bench_workload_cycles,9000
hitclust,bench_workload_hits,4500
hitclust,cell_area_um2,944034
hitclust,core_area_um2,6.58492e+06
hitclust,cycles_per_hit,2
hitclust,die_area_um2,1.08398e+07
hitclust,excepted_endpoints,1196
hitclust,exceptions,11
hitclust,hold_slack_ns,0.049751
hitclust,max_delays_ns,11.764
hitclust,multicycles,3
hitclust,period_ns,11.764
hitclust,power_mw,142.724
hitclust,setup_slack_ns,0.303251
hitclust,synth_cells,53084
hitclust,timed_endpoints,49890
hitclust,wire_length_um,3.95893e+06
