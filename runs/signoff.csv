name,figure,value
mrg_slice,bench_cycles,9997
mrg_slice,bench_idle_end_ns,9247
mrg_slice,bench_idle_start_ns,144
mrg_slice,bench_slice_held_hits,298
mrg_slice,bench_slice_hits_per_kcycle,1000
mrg_slice,bench_slice_latency_cycles,12
mrg_slice,bench_workload_end_ns,7531
mrg_slice,bench_workload_start_ns,419
mrg_slice,cell_area_um2,4324.88
mrg_slice,core_area_um2,7574.02
mrg_slice,die_area_um2,8258.7
mrg_slice,excepted_endpoints,344
mrg_slice,exceptions,18
mrg_slice,hold_slack_ns,0.003369
mrg_slice,max_delays_ns,15.189
mrg_slice,period_ns,0.889
mrg_slice,power_mw,28.8867
mrg_slice,setup_slack_ns,0.001876
mrg_slice,synth_cells,26163
mrg_slice,timed_endpoints,19900
mrg_slice,wire_length_um,164415
mrg_top,bench_cycles,10267
mrg_top,bench_idle_end_ns,3772
mrg_top,bench_idle_start_ns,64
mrg_top,bench_lane_latency_cycles,23
mrg_top,bench_load_end_ns,7489
mrg_top,bench_load_start_ns,2099
mrg_top,bench_results_per_kcycle,1000
mrg_top,cell_area_um2,4317.18
mrg_top,core_area_um2,97521.4
mrg_top,die_area_um2,100450
mrg_top,excepted_endpoints,360
mrg_top,exceptions,18
mrg_top,hold_slack_ns,0.002284
mrg_top,max_delays_ns,14.889
mrg_top,period_ns,0.889
mrg_top,power_mw,183.676
mrg_top,setup_slack_ns,0.012559
mrg_top,synth_cells,23508
mrg_top,timed_endpoints,25814
mrg_top,wire_length_um,237006
