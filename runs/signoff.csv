name,figure,value
xtc_lane,bench_lane_multipliers,2
xtc_lane,bench_latency_cycles,11
xtc_lane,bench_symbol_cycles,4105
xtc_lane,cell_area_um2,402075
xtc_lane,core_area_um2,2.47635e+06
xtc_lane,die_area_um2,2.5447e+06
xtc_lane,excepted_endpoints,266
xtc_lane,exceptions,7
xtc_lane,hold_slack_ns,0.056359
xtc_lane,max_delays_ns,6
xtc_lane,period_ns,11.428
xtc_lane,power_mw,20.9483
xtc_lane,setup_slack_ns,0.628217
xtc_lane,synth_cells,19578
xtc_lane,timed_endpoints,21920
xtc_lane,wire_length_um,1.32615e+06
xtc_lane-r2,bench_lane_multipliers,2
xtc_lane-r2,bench_latency_cycles,11
xtc_lane-r2,bench_symbol_cycles,4105
xtc_lane-r2,cell_area_um2,408093
xtc_lane-r2,core_area_um2,2.47635e+06
xtc_lane-r2,die_area_um2,2.5447e+06
xtc_lane-r2,excepted_endpoints,266
xtc_lane-r2,exceptions,7
xtc_lane-r2,hold_slack_ns,0.120484
xtc_lane-r2,max_delays_ns,6
xtc_lane-r2,period_ns,11.428
xtc_lane-r2,power_mw,21.0559
xtc_lane-r2,setup_slack_ns,0.662607
xtc_lane-r2,synth_cells,19578
xtc_lane-r2,timed_endpoints,22032
xtc_lane-r2,wire_length_um,1.34273e+06
xtc_top,bench_lane_multipliers,2
xtc_top,bench_latency_cycles,11
xtc_top,bench_symbol_cycles,4105
xtc_top,cell_area_um2,730320
xtc_top,core_area_um2,3.89681e+06
xtc_top,die_area_um2,1.458e+07
xtc_top,excepted_endpoints,5352
xtc_top,exceptions,10
xtc_top,hold_slack_ns,0.132242
xtc_top,max_delays_ns,21.428
xtc_top,period_ns,11.428
xtc_top,power_mw,113.959
xtc_top,setup_slack_ns,1.25216
xtc_top,symbol_cycles_times_multipliers,8210
xtc_top,synth_cells,18428
xtc_top,timed_endpoints,36400
xtc_top,wire_length_um,4.41874e+06
xtc_top-eco1,bench_lane_multipliers,2
xtc_top-eco1,bench_latency_cycles,11
xtc_top-eco1,bench_symbol_cycles,4105
xtc_top-eco1,cell_area_um2,734915
xtc_top-eco1,core_area_um2,3.89681e+06
xtc_top-eco1,die_area_um2,1.458e+07
xtc_top-eco1,excepted_endpoints,5352
xtc_top-eco1,exceptions,10
xtc_top-eco1,hold_slack_ns,0.122918
xtc_top-eco1,max_delays_ns,21.428
xtc_top-eco1,period_ns,11.428
xtc_top-eco1,power_mw,114.016
xtc_top-eco1,setup_slack_ns,1.26024
xtc_top-eco1,symbol_cycles_times_multipliers,8210
xtc_top-eco1,synth_cells,18634
xtc_top-eco1,timed_endpoints,36400
xtc_top-eco1,wire_length_um,4.48173e+06
xtc_top-eco2,bench_lane_multipliers,2
xtc_top-eco2,bench_latency_cycles,11
xtc_top-eco2,bench_symbol_cycles,4105
xtc_top-eco2,cell_area_um2,734925
xtc_top-eco2,core_area_um2,3.89681e+06
xtc_top-eco2,die_area_um2,1.458e+07
xtc_top-eco2,excepted_endpoints,31659
xtc_top-eco2,exceptions,12
xtc_top-eco2,hold_slack_ns,0.104895
xtc_top-eco2,max_delays_ns,61.088
xtc_top-eco2,period_ns,11.428
xtc_top-eco2,power_mw,114.016
xtc_top-eco2,setup_slack_ns,1.26024
xtc_top-eco2,symbol_cycles_times_multipliers,8210
xtc_top-eco2,synth_cells,18634
xtc_top-eco2,timed_endpoints,61656
xtc_top-eco2,wire_length_um,4.48188e+06
xtc_top-eco3,bench_lane_multipliers,2
xtc_top-eco3,bench_latency_cycles,11
xtc_top-eco3,bench_symbol_cycles,4105
xtc_top-eco3,cell_area_um2,753910
xtc_top-eco3,core_area_um2,3.89681e+06
xtc_top-eco3,die_area_um2,1.458e+07
xtc_top-eco3,excepted_endpoints,31819
xtc_top-eco3,exceptions,12
xtc_top-eco3,hold_slack_ns,0.099123
xtc_top-eco3,max_delays_ns,61.088
xtc_top-eco3,period_ns,11.428
xtc_top-eco3,power_mw,115.49
xtc_top-eco3,setup_slack_ns,0.336044
xtc_top-eco3,symbol_cycles_times_multipliers,8210
xtc_top-eco3,synth_cells,18795
xtc_top-eco3,timed_endpoints,61870
xtc_top-eco3,wire_length_um,4.76221e+06
xtc_top-r2,bench_lane_multipliers,2
xtc_top-r2,bench_latency_cycles,11
xtc_top-r2,bench_symbol_cycles,4105
xtc_top-r2,cell_area_um2,753910
xtc_top-r2,core_area_um2,3.89681e+06
xtc_top-r2,die_area_um2,1.458e+07
xtc_top-r2,excepted_endpoints,31815
xtc_top-r2,exceptions,12
xtc_top-r2,hold_slack_ns,0.099103
xtc_top-r2,max_delays_ns,61.088
xtc_top-r2,period_ns,11.428
xtc_top-r2,power_mw,115.489
xtc_top-r2,setup_slack_ns,0.336044
xtc_top-r2,symbol_cycles_times_multipliers,8210
xtc_top-r2,synth_cells,18652
xtc_top-r2,timed_endpoints,61864
xtc_top-r2,wire_length_um,4.76067e+06
xtc_top-r3,bench_lane_multipliers,2
xtc_top-r3,bench_latency_cycles,11
xtc_top-r3,bench_symbol_cycles,4105
xtc_top-r3,cell_area_um2,996153
xtc_top-r3,core_area_um2,3.89681e+06
xtc_top-r3,die_area_um2,1.458e+07
xtc_top-r3,excepted_endpoints,46111
xtc_top-r3,exceptions,12
xtc_top-r3,hold_slack_ns,0.132414
xtc_top-r3,max_delays_ns,61.088
xtc_top-r3,period_ns,11.428
xtc_top-r3,power_mw,115.523
xtc_top-r3,setup_slack_ns,0.73759
xtc_top-r3,symbol_cycles_times_multipliers,8210
xtc_top-r3,synth_cells,32121
xtc_top-r3,timed_endpoints,82310
xtc_top-r3,wire_length_um,5.90703e+06
