name,figure,value
npd_lane,bench_decision_latency_cycles,3
npd_lane,bench_symbols_per_clock,1
npd_lane,cell_area_um2,2838.08
npd_lane,core_area_um2,4703.22
npd_lane,die_area_um2,5004.15
npd_lane,excepted_endpoints,0
npd_lane,exceptions,2
npd_lane,hold_slack_ns,0.010098
npd_lane,period_ns,1.25
npd_lane,power_mw,5.69192
npd_lane,setup_slack_ns,0.074798
npd_lane,synth_cells,21698
npd_lane,timed_endpoints,8150
npd_lane,wire_length_um,67210.7
npd_top,bench_decision_latency_cycles,3
npd_top,bench_idle_end_ns,9933.4
npd_top,bench_idle_start_ns,5933.4
npd_top,bench_power_end_ns,202750
npd_top,bench_power_start_ns,130506
npd_top,bench_round_cycles,14446
npd_top,bench_symbols_per_clock,1
npd_top,bench_wake_marker_misses,0
npd_top,bench_wake_markers_due,0
npd_top,bench_wake_markers_seen,0
npd_top,cell_area_um2,6982.67
npd_top,core_area_um2,75084.5
npd_top,die_area_um2,76790.4
npd_top,excepted_endpoints,728
npd_top,exceptions,29
npd_top,hold_slack_ns,0.012097
npd_top,max_delays_ns,1.25
npd_top,period_ns,1.25
npd_top,power_mw,79.1917
npd_top,setup_slack_ns,0.211301
npd_top,synth_cells,41803
npd_top,timed_endpoints,29064
npd_top,wire_length_um,556065
npd_top_wake,bench_decision_latency_cycles,3
npd_top_wake,bench_idle_end_ns,9933.4
npd_top_wake,bench_idle_start_ns,5933.4
npd_top_wake,bench_power_end_ns,202750
npd_top_wake,bench_power_start_ns,130506
npd_top_wake,bench_round_cycles,14446
npd_top_wake,bench_symbols_per_clock,1
npd_top_wake,bench_wake_marker_misses,0
npd_top_wake,bench_wake_markers_due,0
npd_top_wake,bench_wake_markers_seen,0
npd_top_wake,cell_area_um2,5745.91
npd_top_wake,core_area_um2,75084.5
npd_top_wake,die_area_um2,76790.4
npd_top_wake,excepted_endpoints,728
npd_top_wake,exceptions,29
npd_top_wake,hold_slack_ns,0.005546
npd_top_wake,max_delays_ns,1.25
npd_top_wake,period_ns,1.25
npd_top_wake,power_mw,125.41
npd_top_wake,setup_slack_ns,0.267908
npd_top_wake,synth_cells,33218
npd_top_wake,timed_endpoints,28954
npd_top_wake,wire_length_um,401998
