name,figure,value
ucn_lane,bench_gram_cycles,5
ucn_lane,bench_passthrough_ns,23.36
ucn_lane,bench_round_cycles,8
ucn_lane,cell_area_um2,3073.49
ucn_lane,core_area_um2,5015.52
ucn_lane,die_area_um2,5175.32
ucn_lane,excepted_endpoints,128
ucn_lane,exceptions,10
ucn_lane,hold_slack_ns,0.008498
ucn_lane,max_delays_ns,1
ucn_lane,period_ns,1
ucn_lane,power_mw,2.38992
ucn_lane,setup_slack_ns,0.104533
ucn_lane,synth_cells,20790
ucn_lane,timed_endpoints,11754
ucn_lane,wire_length_um,87630.6
ucn_top,bench_gram_cycles,5
ucn_top,bench_passthrough_ns,23.36
ucn_top,bench_round_cycles,8
ucn_top,cell_area_um2,7054.75
ucn_top,core_area_um2,85265.7
ucn_top,die_area_um2,87879.4
ucn_top,excepted_endpoints,630
ucn_top,exceptions,30
ucn_top,hold_slack_ns,0.000802
ucn_top,max_delays_ns,3.5
ucn_top,multicycles,3
ucn_top,period_ns,1
ucn_top,power_mw,55.3333
ucn_top,setup_slack_ns,0.005033
ucn_top,synth_cells,45318
ucn_top,timed_endpoints,28212
ucn_top,wire_length_um,485505
