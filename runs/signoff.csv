name,figure,value
spb_row,bench_clusters_per_lane_bin,3
spb_row,bench_fit_latency_contended_cycles,8
spb_row,bench_fit_latency_cycles,5
spb_row,bench_write_latency_cycles,30
spb_row,cell_area_um2,299801
spb_row,core_area_um2,522547
spb_row,die_area_um2,536990
spb_row,excepted_endpoints,0
spb_row,exceptions,3
spb_row,hold_slack_ns,0.024595
spb_row,period_ns,7.142
spb_row,power_mw,13.8777
spb_row,setup_slack_ns,0.171448
spb_row,synth_cells,20985
spb_row,timed_endpoints,8266
spb_row,wire_length_um,1.25856e+06
