name,figure,value
salmon_pal,bench_cycles_per_cu,1536
salmon_pal,bench_latency_cycles,1264
salmon_pal,bench_latency_low_cycles,1264
salmon_pal,cell_area_um2,9130.17
salmon_pal,core_area_um2,31672.5
salmon_pal,die_area_um2,33313
salmon_pal,excepted_endpoints,250
salmon_pal,exceptions,17
salmon_pal,hold_slack_ns,0.007017
salmon_pal,latency_spread_cycles,0
salmon_pal,max_delays_ns,1
salmon_pal,period_ns,1
salmon_pal,power_mw,57.9546
salmon_pal,setup_slack_ns,0.010402
salmon_pal,synth_cells,54183
salmon_pal,timed_endpoints,37060
salmon_pal,wire_length_um,464406
salmon_pal_metal,bench_cycles_per_cu,1536
salmon_pal_metal,bench_latency_cycles,1264
salmon_pal_metal,bench_latency_low_cycles,1264
salmon_pal_metal,cell_area_um2,9126.19
salmon_pal_metal,core_area_um2,31679.2
salmon_pal_metal,die_area_um2,33313
salmon_pal_metal,excepted_endpoints,250
salmon_pal_metal,exceptions,17
salmon_pal_metal,hold_slack_ns,0.006864
salmon_pal_metal,latency_spread_cycles,0
salmon_pal_metal,max_delays_ns,1
salmon_pal_metal,period_ns,1
salmon_pal_metal,power_mw,58.0465
salmon_pal_metal,setup_slack_ns,0.015995
salmon_pal_metal,synth_cells,54121
salmon_pal_metal,timed_endpoints,37060
salmon_pal_metal,wire_length_um,467081
