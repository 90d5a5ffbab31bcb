name,figure,value
unfolder_chip,bench_lanes,8
unfolder_chip,bench_update_cycles,11
unfolder_chip,bench_window_cycles,5768
unfolder_chip,cell_area_um2,633734
unfolder_chip,core_area_um2,1.7672e+06
unfolder_chip,die_area_um2,4.2066e+06
unfolder_chip,die_squareness_um,0
unfolder_chip,excepted_endpoints,2454
unfolder_chip,exceptions,18
unfolder_chip,hold_slack_ns,0.062093
unfolder_chip,max_delays_ns,8.333
unfolder_chip,multicycles,1
unfolder_chip,period_ns,8.333
unfolder_chip,power_mw,48.2578
unfolder_chip,setup_slack_ns,0.49421
unfolder_chip,synth_cells,30480
unfolder_chip,timed_endpoints,30024
unfolder_chip,update_cycles_over_bound,-1
unfolder_chip,window_cycles_over_bound,-632
unfolder_chip,wire_length_um,1.94914e+06
unfolder_chip_eco,bench_lanes,8
unfolder_chip_eco,bench_update_cycles,11
unfolder_chip_eco,bench_window_cycles,5768
unfolder_chip_eco,cell_area_um2,633734
unfolder_chip_eco,core_area_um2,1.7672e+06
unfolder_chip_eco,die_area_um2,4.2066e+06
unfolder_chip_eco,die_squareness_um,0
unfolder_chip_eco,excepted_endpoints,2458
unfolder_chip_eco,exceptions,18
unfolder_chip_eco,hold_slack_ns,0.062327
unfolder_chip_eco,max_delays_ns,8.333
unfolder_chip_eco,multicycles,1
unfolder_chip_eco,period_ns,8.333
unfolder_chip_eco,power_mw,48.2234
unfolder_chip_eco,setup_slack_ns,0.494133
unfolder_chip_eco,synth_cells,30522
unfolder_chip_eco,timed_endpoints,30032
unfolder_chip_eco,update_cycles_over_bound,-1
unfolder_chip_eco,window_cycles_over_bound,-632
unfolder_chip_eco,wire_length_um,1.95141e+06
