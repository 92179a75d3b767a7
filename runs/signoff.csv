name,figure,value
wrc,bench_bist_cycles,1293
wrc,bench_full_load_end_ns,17457
wrc,bench_full_load_start_ns,16320
wrc,bench_idle_end_ns,3834
wrc,bench_idle_start_ns,834
wrc,bench_launch_latency_cycles,7
wrc,bench_launches_per_cycle,1
wrc,bench_retires_per_cycle,4
wrc,bench_save_latency_cycles,6
wrc,cell_area_um2,9165.03
wrc,core_area_um2,23094.7
wrc,die_area_um2,23796.9
wrc,die_aspect_ratio,2
wrc,excepted_endpoints,362
wrc,exceptions,10
wrc,hold_slack_ns,0.014787
wrc,max_delays_ns,1
wrc,period_ns,1
wrc,power_mw,72.3664
wrc,setup_slack_ns,0.049475
wrc,synth_cells,54808
wrc,timed_endpoints,70351
wrc,wire_length_um,557889
wrc-eco1,bench_bist_cycles,1293
wrc-eco1,bench_full_load_end_ns,18410
wrc-eco1,bench_full_load_start_ns,17191
wrc-eco1,bench_idle_end_ns,4084
wrc-eco1,bench_idle_start_ns,886
wrc-eco1,bench_launch_latency_cycles,7
wrc-eco1,bench_launches_per_cycle,1
wrc-eco1,bench_retires_per_cycle,4
wrc-eco1,bench_save_latency_cycles,6
wrc-eco1,cell_area_um2,9068.19
wrc-eco1,core_area_um2,23094.7
wrc-eco1,die_area_um2,23796.9
wrc-eco1,die_aspect_ratio,2
wrc-eco1,excepted_endpoints,362
wrc-eco1,exceptions,10
wrc-eco1,hold_slack_ns,0.012405
wrc-eco1,max_delays_ns,2.066
wrc-eco1,period_ns,1.06667
wrc-eco1,power_mw,69.9303
wrc-eco1,setup_slack_ns,0.037144
wrc-eco1,synth_cells,54395
wrc-eco1,timed_endpoints,70351
wrc-eco1,wire_length_um,562334
wrc-eco2,bench_bist_cycles,1293
wrc-eco2,bench_full_load_end_ns,17466
wrc-eco2,bench_full_load_start_ns,16327
wrc-eco2,bench_idle_end_ns,3834
wrc-eco2,bench_idle_start_ns,834
wrc-eco2,bench_launch_latency_cycles,7
wrc-eco2,bench_launches_per_cycle,1
wrc-eco2,bench_retires_per_cycle,4
wrc-eco2,bench_save_latency_cycles,6
wrc-eco2,cell_area_um2,9165.03
wrc-eco2,core_area_um2,23094.7
wrc-eco2,die_area_um2,23796.9
wrc-eco2,die_aspect_ratio,2
wrc-eco2,excepted_endpoints,362
wrc-eco2,exceptions,8
wrc-eco2,hold_slack_ns,0.014787
wrc-eco2,max_delays_ns,1
wrc-eco2,period_ns,1
wrc-eco2,power_mw,72.4183
wrc-eco2,setup_slack_ns,0.047581
wrc-eco2,synth_cells,55221
wrc-eco2,timed_endpoints,70556
wrc-eco2,wire_length_um,558588
wrc20,bench_bist_cycles,1293
wrc20,bench_full_load_end_ns,20563
wrc20,bench_full_load_start_ns,19424
wrc20,bench_idle_end_ns,3962
wrc20,bench_idle_start_ns,962
wrc20,bench_launch_latency_cycles,7
wrc20,bench_launches_per_cycle,1
wrc20,bench_retires_per_cycle,4
wrc20,bench_save_latency_cycles,6
wrc20,cell_area_um2,10442.4
wrc20,core_area_um2,26957.8
wrc20,die_area_um2,27716
wrc20,die_aspect_ratio,2
wrc20,excepted_endpoints,382
wrc20,exceptions,8
wrc20,hold_slack_ns,0.011842
wrc20,max_delays_ns,1
wrc20,period_ns,1
wrc20,power_mw,76.0724
wrc20,setup_slack_ns,0.042246
wrc20,synth_cells,62886
wrc20,timed_endpoints,78102
wrc20,wire_length_um,670152
