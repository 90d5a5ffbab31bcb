name,figure,value
unfolder_chip,bench_lanes,8
unfolder_chip,bench_update_cycles,11
unfolder_chip,bench_window_cycles,5768
unfolder_chip,cell_area_um2,630348
unfolder_chip,core_area_um2,1.7672e+06
unfolder_chip,die_area_um2,4.2066e+06
unfolder_chip,die_squareness_um,0
unfolder_chip,excepted_endpoints,2550
unfolder_chip,exceptions,20
unfolder_chip,hold_slack_ns,0.077303
unfolder_chip,max_delays_ns,8.333
unfolder_chip,multicycles,1
unfolder_chip,period_ns,8.333
unfolder_chip,power_mw,32.5371
unfolder_chip,setup_slack_ns,0.763738
unfolder_chip,synth_cells,28000
unfolder_chip,timed_endpoints,31443
unfolder_chip,update_cycles_over_bound,-1
unfolder_chip,window_cycles_over_bound,-632
unfolder_chip,wire_length_um,1.99716e+06
