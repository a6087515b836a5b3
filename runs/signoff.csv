name,figure,value
rob_top,bench_first_hit_latency_cycles,7
rob_top,bench_frame_overhead_cycles,2
rob_top,bench_header_latency_cycles,6
rob_top,bench_hits_per_port_crossing,0.75
rob_top,bench_lost_hits,0
rob_top,cell_area_um2,9042.06
rob_top,core_area_um2,20668.4
rob_top,die_area_um2,21361.1
rob_top,excepted_endpoints,8
rob_top,exceptions,6
rob_top,hold_slack_ns,0.011709
rob_top,max_delays_ns,1.087
rob_top,period_ns,1.087
rob_top,power_mw,65.559
rob_top,setup_slack_ns,0.005022
rob_top,synth_cells,50025
rob_top,timed_endpoints,49386
rob_top,wire_length_um,317608
rob_top-eco1,bench_first_hit_latency_cycles,7
rob_top-eco1,bench_frame_overhead_cycles,2
rob_top-eco1,bench_header_latency_cycles,6
rob_top-eco1,bench_hits_per_port_crossing,0.75
rob_top-eco1,bench_lost_hits,0
rob_top-eco1,cell_area_um2,8994.15
rob_top-eco1,core_area_um2,20668.4
rob_top-eco1,die_area_um2,21361.1
rob_top-eco1,excepted_endpoints,8
rob_top-eco1,exceptions,6
rob_top-eco1,hold_slack_ns,0.010846
rob_top-eco1,max_delays_ns,1.087
rob_top-eco1,period_ns,1.087
rob_top-eco1,power_mw,65.3408
rob_top-eco1,setup_slack_ns,0.00755
rob_top-eco1,synth_cells,49563
rob_top-eco1,timed_endpoints,48946
rob_top-eco1,wire_length_um,318031
