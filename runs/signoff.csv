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
ucn_lane,power_mw,2.38937
ucn_lane,setup_slack_ns,0.104533
ucn_lane,synth_cells,20790
ucn_lane,timed_endpoints,11754
ucn_lane,wire_length_um,87630.6
