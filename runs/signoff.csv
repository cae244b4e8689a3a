name,figure,value
hitclust,bench_workload_cycles,9000
hitclust,bench_workload_hits,4500
hitclust,cell_area_um2,916805
hitclust,core_area_um2,6.15238e+06
hitclust,cycles_per_hit,2
hitclust,die_area_um2,1.02841e+07
hitclust,excepted_endpoints,1344
hitclust,exceptions,11
hitclust,hold_slack_ns,0.050213
hitclust,max_delays_ns,11.764
hitclust,multicycles,3
hitclust,period_ns,11.764
hitclust,power_mw,142.422
hitclust,setup_slack_ns,-0.288892
hitclust,synth_cells,52377
hitclust,timed_endpoints,48801
hitclust,wire_length_um,4.22437e+06
