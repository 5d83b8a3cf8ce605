name,figure,value
salmon_pal,bench_cycles_per_cu,1536
salmon_pal,bench_latency_cycles,1264
salmon_pal,bench_latency_low_cycles,1264
salmon_pal,cell_area_um2,13642.1
salmon_pal,core_area_um2,40152.2
salmon_pal,die_area_um2,41887.8
salmon_pal,excepted_endpoints,250
salmon_pal,exceptions,17
salmon_pal,hold_slack_ns,0.003488
salmon_pal,latency_spread_cycles,0
salmon_pal,max_delays_ns,1
salmon_pal,period_ns,1
salmon_pal,power_mw,57.6957
salmon_pal,setup_slack_ns,0.004361
salmon_pal,synth_cells,88097
salmon_pal,timed_endpoints,44004
salmon_pal,wire_length_um,742712
