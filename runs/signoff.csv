name,figure,value
rob_slice-a,bench_arrival_pct,100
rob_slice-a,bench_inorder_latency_cycles,11
rob_slice-a,bench_release_pct,99.972
rob_slice-a,cell_area_um2,8694.3
rob_slice-a,core_area_um2,19590.1
rob_slice-a,die_area_um2,19896.4
rob_slice-a,excepted_endpoints,1876
rob_slice-a,exceptions,12
rob_slice-a,hold_slack_ns,0.003262
rob_slice-a,max_delays_ns,11.1
rob_slice-a,period_ns,1.1
rob_slice-a,power_mw,64.1257
rob_slice-a,setup_slack_ns,0.015132
rob_slice-a,synth_cells,51621
rob_slice-a,timed_endpoints,49766
rob_slice-a,wire_length_um,350524
rob_slice-b,bench_arrival_pct,100
rob_slice-b,bench_inorder_latency_cycles,11
rob_slice-b,bench_release_pct,99.972
rob_slice-b,bench_sustained_arrival_pct,100
rob_slice-b,bench_sustained_release_pct,100
rob_slice-b,cell_area_um2,9921.33
rob_slice-b,core_area_um2,19590.1
rob_slice-b,die_area_um2,19896.4
rob_slice-b,excepted_endpoints,2132
rob_slice-b,exceptions,12
rob_slice-b,hold_slack_ns,0.010425
rob_slice-b,max_delays_ns,11.1
rob_slice-b,period_ns,1.1
rob_slice-b,power_mw,68.9066
rob_slice-b,setup_slack_ns,0.031722
rob_slice-b,synth_cells,62983
rob_slice-b,timed_endpoints,55368
rob_slice-b,wire_length_um,393019
rob_top-a,bench_arrival_pct,100
rob_top-a,bench_inorder_latency_cycles,11
rob_top-a,bench_release_pct,100
rob_top-a,cell_area_um2,7131.69
rob_top-a,core_area_um2,200382
rob_top-a,die_area_um2,201739
rob_top-a,excepted_endpoints,1644
rob_top-a,exceptions,20
rob_top-a,hold_slack_ns,0.006562
rob_top-a,max_delays_ns,15.1
rob_top-a,period_ns,1.1
rob_top-a,power_mw,556.041
rob_top-a,setup_slack_ns,0.009955
rob_top-a,synth_cells,34725
rob_top-a,timed_endpoints,44386
rob_top-a,wire_length_um,690004
