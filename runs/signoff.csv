name,figure,value
ogm,bench_integrate_cycles,1024
ogm,bench_warp_cycles,1024
ogm,bench_warp_end_ns,5928.5
ogm,bench_warp_start_ns,4905.5
ogm,cell_area_um2,2341.69
ogm,core_area_um2,193755
ogm,die_area_um2,198149
ogm,excepted_endpoints,400
ogm,exceptions,21
ogm,hold_slack_ns,0.004764
ogm,max_delays_ns,1
ogm,period_ns,1
ogm,power_mw,240.206
ogm,setup_slack_ns,0.006426
ogm,synth_cells,12994
ogm,timed_endpoints,11740
ogm,wire_length_um,234781
ogm_slice,bench_integrate_cycles,1024
ogm_slice,bench_warp_cycles,1024
ogm_slice,bench_warp_end_ns,5928.5
ogm_slice,bench_warp_start_ns,4905.5
ogm_slice,cell_area_um2,3959.68
ogm_slice,core_area_um2,18662.4
ogm_slice,die_area_um2,19712.2
ogm_slice,excepted_endpoints,0
ogm_slice,exceptions,2
ogm_slice,hold_slack_ns,0.017836
ogm_slice,period_ns,1
ogm_slice,power_mw,29.1827
ogm_slice,setup_slack_ns,0.041534
ogm_slice,synth_cells,28489
ogm_slice,timed_endpoints,9178
ogm_slice,wire_length_um,212508
