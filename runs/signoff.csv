name,figure,value
ucn_lane,bench_gram_cycles,5
ucn_lane,bench_passthrough_ns,23.36
ucn_lane,bench_round_cycles,8
ucn_lane,cell_area_um2,3309.35
ucn_lane,core_area_um2,5541.86
ucn_lane,die_area_um2,5709.82
ucn_lane,excepted_endpoints,128
ucn_lane,exceptions,10
ucn_lane,hold_slack_ns,0.008197
ucn_lane,max_delays_ns,1
ucn_lane,period_ns,1
ucn_lane,power_mw,2.39893
ucn_lane,setup_slack_ns,-0.008747
ucn_lane,synth_cells,21619
ucn_lane,timed_endpoints,11798
ucn_lane,wire_length_um,96703.6
