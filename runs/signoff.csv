name,figure,value
wrc,bench_bist_cycles,1293
wrc,bench_full_load_end_ns,18479
wrc,bench_full_load_start_ns,17259
wrc,bench_idle_end_ns,4084
wrc,bench_idle_start_ns,886
wrc,bench_launch_latency_cycles,7
wrc,bench_launches_per_cycle,1
wrc,bench_retires_per_cycle,4
wrc,bench_save_latency_cycles,6
wrc,cell_area_um2,8929.59
wrc,core_area_um2,23094.7
wrc,die_area_um2,23796.9
wrc,die_aspect_ratio,2
wrc,excepted_endpoints,362
wrc,exceptions,10
wrc,hold_slack_ns,0.012405
wrc,max_delays_ns,2.066
wrc,period_ns,1.06667
wrc,power_mw,69.8262
wrc,setup_slack_ns,0.039359
wrc,synth_cells,53931
wrc,timed_endpoints,69756
wrc,wire_length_um,529691
