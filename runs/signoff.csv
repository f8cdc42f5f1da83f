name,figure,value
rob_slice-a,bench_arrival_pct,100
rob_slice-a,bench_inorder_latency_cycles,11
rob_slice-a,bench_release_pct,100
rob_slice-a,cell_area_um2,7661.82
rob_slice-a,core_area_um2,19590.1
rob_slice-a,die_area_um2,19896.4
rob_slice-a,excepted_endpoints,1876
rob_slice-a,exceptions,12
rob_slice-a,hold_slack_ns,0.009424
rob_slice-a,max_delays_ns,11.1
rob_slice-a,period_ns,1.1
rob_slice-a,power_mw,68.2196
rob_slice-a,setup_slack_ns,0.0253
rob_slice-a,synth_cells,50151
rob_slice-a,timed_endpoints,41352
rob_slice-a,wire_length_um,296514
