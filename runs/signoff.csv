name,figure,value
tdu_lane,bench_cycles,8699
tdu_lane,bench_lane_beats_per_kcycle,992
tdu_lane,bench_measure_end_ns,8888
tdu_lane,bench_measure_start_ns,5780
tdu_lane,cell_area_um2,4891.42
tdu_lane,core_area_um2,12374.3
tdu_lane,die_area_um2,12615.8
tdu_lane,excepted_endpoints,0
tdu_lane,exceptions,2
tdu_lane,hold_slack_ns,0.004875
tdu_lane,period_ns,1.176
tdu_lane,power_mw,14.3681
tdu_lane,setup_slack_ns,0.064646
tdu_lane,synth_cells,23608
tdu_lane,timed_endpoints,29426
tdu_lane,wire_length_um,337501
tdu_merge,bench_cycles,8699
tdu_merge,bench_lane_beats_per_kcycle,992
tdu_merge,bench_measure_end_ns,8888
tdu_merge,bench_measure_start_ns,5780
tdu_merge,cell_area_um2,4140.82
tdu_merge,core_area_um2,12380.6
tdu_merge,die_area_um2,12632.8
tdu_merge,excepted_endpoints,0
tdu_merge,exceptions,2
tdu_merge,hold_slack_ns,0.008896
tdu_merge,period_ns,1.176
tdu_merge,power_mw,27.9565
tdu_merge,setup_slack_ns,0.080418
tdu_merge,synth_cells,19355
tdu_merge,timed_endpoints,27472
tdu_merge,wire_length_um,285677
