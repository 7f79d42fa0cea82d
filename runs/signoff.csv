name,figure,value
mrg_slice,bench_cycles,9997
mrg_slice,bench_idle_end_ns,9247
mrg_slice,bench_idle_start_ns,144
mrg_slice,bench_slice_held_hits,298
mrg_slice,bench_slice_hits_per_kcycle,1000
mrg_slice,bench_slice_latency_cycles,12
mrg_slice,bench_workload_end_ns,7531
mrg_slice,bench_workload_start_ns,419
mrg_slice,cell_area_um2,4228.13
mrg_slice,core_area_um2,7574.02
mrg_slice,die_area_um2,8258.7
mrg_slice,excepted_endpoints,344
mrg_slice,exceptions,18
mrg_slice,hold_slack_ns,0.002771
mrg_slice,max_delays_ns,14.889
mrg_slice,period_ns,0.889
mrg_slice,power_mw,29.2132
mrg_slice,setup_slack_ns,-0.000563
mrg_slice,synth_cells,26208
mrg_slice,timed_endpoints,19894
mrg_slice,wire_length_um,158956
