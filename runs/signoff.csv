name,figure,value
hsd_slice,bench_bank_access_pct,70
hsd_slice,bench_cycles,15014
hsd_slice,bench_gather_cycles_per_candidate,2.031
hsd_slice,bench_input_cycles_per_candidate,2.988
hsd_slice,bench_lanes,8
hsd_slice,bench_read_to_rank_cycles,11
hsd_slice,bench_virus_window_end_ns,7744.5
hsd_slice,bench_virus_window_start_ns,5744.6
hsd_slice,cell_area_um2,6895.44
hsd_slice,core_area_um2,23833.8
hsd_slice,die_area_um2,24873.2
hsd_slice,excepted_endpoints,0
hsd_slice,exceptions,8
hsd_slice,hold_slack_ns,0.008619
hsd_slice,period_ns,1
hsd_slice,power_mw,50.1182
hsd_slice,setup_slack_ns,0.015206
hsd_slice,synth_cells,44122
hsd_slice,timed_endpoints,43163
hsd_slice,wire_length_um,333160
hsd_top,bench_bank_access_pct,70
hsd_top,bench_cycles,15014
hsd_top,bench_gather_cycles_per_candidate,2.031
hsd_top,bench_input_cycles_per_candidate,2.988
hsd_top,bench_lanes,8
hsd_top,bench_read_to_rank_cycles,11
hsd_top,bench_virus_window_end_ns,7744.5
hsd_top,bench_virus_window_start_ns,5744.6
hsd_top,cell_area_um2,5784.51
hsd_top,core_area_um2,253311
hsd_top,die_area_um2,253696
hsd_top,excepted_endpoints,2874
hsd_top,exceptions,16
hsd_top,gather_ratio,1.0155
hsd_top,hold_slack_ns,0.008618
hsd_top,max_delays_ns,11
hsd_top,period_ns,1
hsd_top,power_mw,436.474
hsd_top,setup_slack_ns,0.016415
hsd_top,synth_cells,24237
hsd_top,timed_endpoints,48267
hsd_top,wire_length_um,944065
