name,figure,value
spb_row,bench_clusters_per_lane_bin,3
spb_row,bench_fit_latency_contended_cycles,8
spb_row,bench_fit_latency_cycles,5
spb_row,bench_write_latency_cycles,30
spb_row,cell_area_um2,300944
spb_row,core_area_um2,557206
spb_row,die_area_um2,572287
spb_row,excepted_endpoints,0
spb_row,exceptions,3
spb_row,hold_slack_ns,0.011239
spb_row,period_ns,7.142
spb_row,power_mw,14.5937
spb_row,setup_slack_ns,0.14753
spb_row,synth_cells,21097
spb_row,timed_endpoints,8354
spb_row,wire_length_um,1.25084e+06
spb_top,bench_clusters_per_lane_bin,3
spb_top,bench_fit_latency_contended_cycles,8
spb_top,bench_fit_latency_cycles,5
spb_top,bench_write_latency_cycles,30
spb_top,cell_area_um2,851155
spb_top,core_area_um2,5.39915e+06
spb_top,die_area_um2,5.44675e+06
spb_top,excepted_endpoints,169
spb_top,exceptions,16
spb_top,hold_slack_ns,0.072071
spb_top,max_delays_ns,32.142
spb_top,period_ns,7.142
spb_top,power_mw,110.014
spb_top,setup_slack_ns,0.122467
spb_top,synth_cells,26962
spb_top,timed_endpoints,28416
spb_top,wire_length_um,5.15392e+06
