name,figure,value
tdu_lane,bench_cycles,8699
tdu_lane,bench_lane_beats_per_kcycle,1000
tdu_lane,bench_measure_end_ns,8893
tdu_lane,bench_measure_start_ns,5810
tdu_lane,cell_area_um2,4988.07
tdu_lane,core_area_um2,12374.3
tdu_lane,die_area_um2,12615.8
tdu_lane,excepted_endpoints,0
tdu_lane,exceptions,2
tdu_lane,hold_slack_ns,0.017689
tdu_lane,period_ns,1.176
tdu_lane,power_mw,14.2006
tdu_lane,setup_slack_ns,0.053002
tdu_lane,synth_cells,24148
tdu_lane,timed_endpoints,29684
tdu_lane,wire_length_um,340920
tdu_merge,bench_cycles,8699
tdu_merge,bench_lane_beats_per_kcycle,1000
tdu_merge,bench_measure_end_ns,8893
tdu_merge,bench_measure_start_ns,5810
tdu_merge,cell_area_um2,4029.39
tdu_merge,core_area_um2,12121.7
tdu_merge,die_area_um2,12372
tdu_merge,excepted_endpoints,0
tdu_merge,exceptions,2
tdu_merge,hold_slack_ns,0.019317
tdu_merge,period_ns,1.176
tdu_merge,power_mw,27.9996
tdu_merge,setup_slack_ns,0.083964
tdu_merge,synth_cells,19289
tdu_merge,timed_endpoints,27508
tdu_merge,wire_length_um,292949
tdu_top,bench_cycles,8699
tdu_top,bench_lane_beats_per_kcycle,1000
tdu_top,bench_measure_end_ns,8893
tdu_top,bench_measure_start_ns,5810
tdu_top,bench_return_to_window_cycles,8
tdu_top,cell_area_um2,1833.78
tdu_top,core_area_um2,81654.5
tdu_top,die_area_um2,81830.9
tdu_top,excepted_endpoints,340
tdu_top,exceptions,8
tdu_top,hold_slack_ns,0.01263
tdu_top,max_delays_ns,1.176
tdu_top,period_ns,1.176
tdu_top,power_mw,88.7514
tdu_top,setup_slack_ns,0.131241
tdu_top,synth_cells,6667
tdu_top,timed_endpoints,11225
tdu_top,wire_length_um,227574
tdu_top_eco1,bench_cycles,8699
tdu_top_eco1,bench_lane_beats_per_kcycle,1000
tdu_top_eco1,bench_measure_end_ns,8893
tdu_top_eco1,bench_measure_start_ns,5810
tdu_top_eco1,cell_area_um2,1944.68
tdu_top_eco1,core_area_um2,81654.5
tdu_top_eco1,die_area_um2,81830.9
tdu_top_eco1,excepted_endpoints,340
tdu_top_eco1,exceptions,8
tdu_top_eco1,hold_slack_ns,0.022579
tdu_top_eco1,max_delays_ns,1.176
tdu_top_eco1,period_ns,1.176
tdu_top_eco1,power_mw,88.7861
tdu_top_eco1,setup_slack_ns,0.079728
tdu_top_eco1,synth_cells,6669
tdu_top_eco1,timed_endpoints,11225
tdu_top_eco1,wire_length_um,221405
