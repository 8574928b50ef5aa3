name,figure,value
npd_lane,bench_decision_latency_cycles,3
npd_lane,bench_symbols_per_clock,1
npd_lane,cell_area_um2,2818.97
npd_lane,core_area_um2,4703.22
npd_lane,die_area_um2,5004.15
npd_lane,excepted_endpoints,0
npd_lane,exceptions,2
npd_lane,hold_slack_ns,0.007673
npd_lane,period_ns,1.25
npd_lane,power_mw,8.05009
npd_lane,setup_slack_ns,0.12249
npd_lane,synth_cells,21685
npd_lane,timed_endpoints,8140
npd_lane,wire_length_um,66071
