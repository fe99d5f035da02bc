name,figure,value
fitzroy,bench_pass1_block_cycles,52
fitzroy,bench_table_build_cycles,3391
fitzroy,cell_area_um2,8339.47
fitzroy,core_area_um2,111602
fitzroy,die_area_um2,111602
fitzroy,excepted_endpoints,8
fitzroy,exceptions,8
fitzroy,hold_slack_ns,0.012894
fitzroy,max_delays_ns,1.25
fitzroy,period_ns,1.25
fitzroy,power_mw,151.297
fitzroy,setup_slack_ns,0.107459
fitzroy,synth_cells,42119
fitzroy,timed_endpoints,48033
fitzroy,wire_length_um,927318
fitzroy_900,bench_pass1_block_cycles,52
fitzroy_900,bench_table_build_cycles,3391
fitzroy_900,cell_area_um2,8449.28
fitzroy_900,core_area_um2,111602
fitzroy_900,die_area_um2,111602
fitzroy_900,excepted_endpoints,8
fitzroy_900,exceptions,8
fitzroy_900,hold_slack_ns,0.009916
fitzroy_900,max_delays_ns,1.111
fitzroy_900,period_ns,1.111
fitzroy_900,power_mw,166.987
fitzroy_900,setup_slack_ns,0.020208
fitzroy_900,synth_cells,42156
fitzroy_900,timed_endpoints,48033
fitzroy_900,wire_length_um,917580
fitzroy_config_lock,bench_pass1_block_cycles,52
fitzroy_config_lock,bench_table_build_cycles,3391
fitzroy_config_lock,cell_area_um2,8342.06
fitzroy_config_lock,core_area_um2,111602
fitzroy_config_lock,die_area_um2,111602
fitzroy_config_lock,excepted_endpoints,8
fitzroy_config_lock,exceptions,8
fitzroy_config_lock,hold_slack_ns,0.012894
fitzroy_config_lock,max_delays_ns,1.25
fitzroy_config_lock,period_ns,1.25
fitzroy_config_lock,power_mw,151.782
fitzroy_config_lock,setup_slack_ns,0.108329
fitzroy_config_lock,synth_cells,42013
fitzroy_config_lock,timed_endpoints,48033
fitzroy_config_lock,wire_length_um,932259
fitzroy_fixes,bench_pass1_block_cycles,52
fitzroy_fixes,bench_table_build_cycles,3391
fitzroy_fixes,cell_area_um2,8361.28
fitzroy_fixes,core_area_um2,111602
fitzroy_fixes,die_area_um2,111602
fitzroy_fixes,excepted_endpoints,8
fitzroy_fixes,exceptions,8
fitzroy_fixes,hold_slack_ns,0.011193
fitzroy_fixes,max_delays_ns,1.25
fitzroy_fixes,period_ns,1.25
fitzroy_fixes,power_mw,151.988
fitzroy_fixes,setup_slack_ns,0.035013
fitzroy_fixes,synth_cells,41974
fitzroy_fixes,timed_endpoints,48048
fitzroy_fixes,wire_length_um,931671
fitzroy_recovery,bench_pass1_block_cycles,52
fitzroy_recovery,bench_table_build_cycles,3391
fitzroy_recovery,cell_area_um2,8077.25
fitzroy_recovery,core_area_um2,111602
fitzroy_recovery,die_area_um2,111602
fitzroy_recovery,excepted_endpoints,8
fitzroy_recovery,exceptions,8
fitzroy_recovery,hold_slack_ns,0.010931
fitzroy_recovery,max_delays_ns,1.25
fitzroy_recovery,period_ns,1.25
fitzroy_recovery,power_mw,151.821
fitzroy_recovery,setup_slack_ns,0.073499
fitzroy_recovery,synth_cells,42013
fitzroy_recovery,timed_endpoints,48033
fitzroy_recovery,wire_length_um,950359
lane,bench_pass1_block_cycles,52
lane,bench_table_build_cycles,3391
lane,cell_area_um2,4883.24
lane,core_area_um2,11043.8
lane,die_area_um2,11043.8
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.008969
lane,period_ns,1.25
lane,power_mw,22.879
lane,setup_slack_ns,0.113633
lane,synth_cells,24128
lane,timed_endpoints,32674
lane,wire_length_um,167103
lane_900,bench_pass1_block_cycles,52
lane_900,bench_table_build_cycles,3391
lane_900,cell_area_um2,4838.97
lane_900,core_area_um2,11043.8
lane_900,die_area_um2,11043.8
lane_900,excepted_endpoints,0
lane_900,exceptions,4
lane_900,hold_slack_ns,0.011806
lane_900,period_ns,1.111
lane_900,power_mw,25.619
lane_900,setup_slack_ns,0.048931
lane_900,synth_cells,24222
lane_900,timed_endpoints,32674
lane_900,wire_length_um,172193
lane_recovery,bench_pass1_block_cycles,52
lane_recovery,bench_table_build_cycles,3391
lane_recovery,cell_area_um2,4635.84
lane_recovery,core_area_um2,11043.8
lane_recovery,die_area_um2,11043.8
lane_recovery,excepted_endpoints,0
lane_recovery,exceptions,4
lane_recovery,hold_slack_ns,0.009908
lane_recovery,period_ns,1.25
lane_recovery,power_mw,22.879
lane_recovery,setup_slack_ns,0.099948
lane_recovery,synth_cells,24128
lane_recovery,timed_endpoints,32674
lane_recovery,wire_length_um,178962
