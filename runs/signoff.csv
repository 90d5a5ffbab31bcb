name,figure,value
unfolder_chip,bench_bist_cycles,78134
unfolder_chip,bench_lanes,8
unfolder_chip,bench_update_cycles,12
unfolder_chip,bench_window_cycles,6284
unfolder_chip,cell_area_um2,670372
unfolder_chip,core_area_um2,1.8195e+06
unfolder_chip,die_area_um2,4.2849e+06
unfolder_chip,die_squareness_um,0
unfolder_chip,excepted_endpoints,712
unfolder_chip,exceptions,20
unfolder_chip,hold_slack_ns,0.062666
unfolder_chip,max_delays_ns,6.25
unfolder_chip,multicycles,3
unfolder_chip,period_ns,6.25
unfolder_chip,power_mw,43.3417
unfolder_chip,setup_slack_ns,0.189301
unfolder_chip,synth_cells,29925
unfolder_chip,timed_endpoints,34194
unfolder_chip,update_cycles_over_bound,0
unfolder_chip,window_cycles_over_bound,-116
unfolder_chip,window_time_ns,39275
unfolder_chip,wire_length_um,2.19705e+06
unfolder_chip-120,bench_bist_cycles,78134
unfolder_chip-120,bench_lanes,8
unfolder_chip-120,bench_update_cycles,12
unfolder_chip-120,bench_window_cycles,6284
unfolder_chip-120,cell_area_um2,670372
unfolder_chip-120,core_area_um2,1.8195e+06
unfolder_chip-120,die_area_um2,4.2849e+06
unfolder_chip-120,die_squareness_um,0
unfolder_chip-120,excepted_endpoints,712
unfolder_chip-120,exceptions,20
unfolder_chip-120,hold_slack_ns,0.062666
unfolder_chip-120,max_delays_ns,8.333
unfolder_chip-120,multicycles,3
unfolder_chip-120,period_ns,8.333
unfolder_chip-120,power_mw,32.9029
unfolder_chip-120,setup_slack_ns,2.2723
unfolder_chip-120,synth_cells,29925
unfolder_chip-120,timed_endpoints,34194
unfolder_chip-120,update_cycles_over_bound,0
unfolder_chip-120,window_cycles_over_bound,-116
unfolder_chip-120,wire_length_um,2.19705e+06
unfolder_chip_w64,bench_bist_cycles,148534
unfolder_chip_w64,bench_lanes,8
unfolder_chip_w64,bench_update_cycles,12
unfolder_chip_w64,bench_window_cycles,6284
unfolder_chip_w64,cell_area_um2,691508
unfolder_chip_w64,core_area_um2,2.2289e+06
unfolder_chip_w64,die_area_um2,4.9018e+06
unfolder_chip_w64,die_squareness_um,0
unfolder_chip_w64,excepted_endpoints,748
unfolder_chip_w64,exceptions,20
unfolder_chip_w64,hold_slack_ns,0.108461
unfolder_chip_w64,max_delays_ns,8.333
unfolder_chip_w64,multicycles,3
unfolder_chip_w64,period_ns,8.333
unfolder_chip_w64,power_mw,32.9946
unfolder_chip_w64,setup_slack_ns,1.03905
unfolder_chip_w64,synth_cells,30164
unfolder_chip_w64,timed_endpoints,35114
unfolder_chip_w64,update_cycles_over_bound,0
unfolder_chip_w64,window_cycles_over_bound,-116
unfolder_chip_w64,wire_length_um,2.44933e+06
