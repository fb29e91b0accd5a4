name,figure,value
saumur_vbr,bench_bist_cycles,2566
saumur_vbr,bench_cycles,2605
saumur_vbr,bench_full_load_attr_reads,1217
saumur_vbr,bench_full_load_busy_cycles,989
saumur_vbr,bench_full_load_busy_end_ns,7066
saumur_vbr,bench_full_load_busy_run_cycles,199
saumur_vbr,bench_full_load_busy_start_ns,6886
saumur_vbr,bench_full_load_cycles,1434
saumur_vbr,bench_full_load_end_ns,7949
saumur_vbr,bench_full_load_lane0_cycles,1296
saumur_vbr,bench_full_load_lane1_cycles,1296
saumur_vbr,bench_full_load_lanes_cycles,1286
saumur_vbr,bench_full_load_pixel_words,1222
saumur_vbr,bench_full_load_returns,1281
saumur_vbr,bench_full_load_start_ns,6646
saumur_vbr,bench_idle_end_ns,8841
saumur_vbr,bench_idle_start_ns,6114
saumur_vbr,bench_partial_end_ns,10278
saumur_vbr,bench_partial_start_ns,6060
saumur_vbr,bench_pixels_per_kcycle,9869
saumur_vbr,bench_reset_sweep_misses,0
saumur_vbr,bench_reset_sweep_points,227
saumur_vbr,bench_returns_per_kcycle,1000
saumur_vbr,bench_runs_per_kcycle,2467
saumur_vbr,bench_stall_tile_cycles,458
saumur_vbr,bench_tile_cycles,287
saumur_vbr,cell_area_um2,12083.2
saumur_vbr,core_area_um2,44882.3
saumur_vbr,die_area_um2,46770.7
saumur_vbr,die_aspect,1.5
saumur_vbr,excepted_endpoints,2986
saumur_vbr,exceptions,20
saumur_vbr,hold_slack_ns,0.009431
saumur_vbr,max_delays_ns,0.909
saumur_vbr,period_ns,0.909
saumur_vbr,power_mw,159.882
saumur_vbr,setup_slack_ns,0.011813
saumur_vbr,synth_cells,81049
saumur_vbr,timed_endpoints,78186
saumur_vbr,wire_length_um,619249
