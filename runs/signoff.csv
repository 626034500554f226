name,figure,value
dpd_tile,bench_idle_end_ns,4671
dpd_tile,bench_idle_start_ns,3339
dpd_tile,bench_lane_samples_per_cycle,32
dpd_tile,bench_latency_cycles,6
dpd_tile,bench_load_end_ns,3197
dpd_tile,bench_load_start_ns,1421
dpd_tile,cell_area_um2,6632.06
dpd_tile,core_area_um2,11037
dpd_tile,die_area_um2,11482
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.002108
dpd_tile,period_ns,0.8888
dpd_tile,power_mw,6.95058
dpd_tile,setup_slack_ns,0.010497
dpd_tile,synth_cells,52347
dpd_tile,timed_endpoints,17590
dpd_tile,wire_length_um,243594
dpd_top,bench_idle_end_ns,4671
dpd_top,bench_idle_start_ns,3339
dpd_top,bench_lane_samples_per_cycle,32
dpd_top,bench_latency_cycles,6
dpd_top,bench_load_end_ns,3197
dpd_top,bench_load_start_ns,1421
dpd_top,cell_area_um2,3408.22
dpd_top,core_area_um2,192820
dpd_top,die_area_um2,198223
dpd_top,excepted_endpoints,264
dpd_top,exceptions,22
dpd_top,hold_slack_ns,0.002339
dpd_top,lane_gsps,36.0036
dpd_top,max_delays_ns,0.8888
dpd_top,period_ns,0.8888
dpd_top,power_mw,314.949
dpd_top,setup_slack_ns,0.02932
dpd_top,synth_cells,13341
dpd_top,timed_endpoints,23792
dpd_top,wire_length_um,810185
