name,figure,value
ktex_pixel,bench_cycles,12796
ktex_pixel,bench_latency_cycles,12
ktex_pixel,bench_latency_spread_cycles,0
ktex_pixel,bench_quads_per_kcycle,1000
ktex_pixel,cell_area_um2,3791.27
ktex_pixel,core_area_um2,12333.9
ktex_pixel,die_area_um2,12831.1
ktex_pixel,excepted_endpoints,0
ktex_pixel,exceptions,1
ktex_pixel,hold_slack_ns,0.006804
ktex_pixel,period_ns,0.909
ktex_pixel,power_mw,53.3204
ktex_pixel,setup_slack_ns,0.016519
ktex_pixel,synth_cells,28230
ktex_pixel,timed_endpoints,10331
ktex_pixel,wire_length_um,132608
ktex_top,bench_cycles,12796
ktex_top,bench_latency_cycles,12
ktex_top,bench_latency_spread_cycles,0
ktex_top,bench_quads_per_kcycle,1000
ktex_top,cell_area_um2,2006.69
ktex_top,core_area_um2,80835.7
ktex_top,die_area_um2,82101.1
ktex_top,excepted_endpoints,0
ktex_top,exceptions,1
ktex_top,hold_slack_ns,0.006875
ktex_top,latency_difference_between_runs,0
ktex_top,period_ns,0.909
ktex_top,power_mw,255.888
ktex_top,setup_slack_ns,0.030509
ktex_top,synth_cells,6659
ktex_top,timed_endpoints,15301
ktex_top,wire_length_um,264359
