name,figure,value
lane,bench_pass1_block_cycles,52
lane,bench_table_build_cycles,3391
lane,cell_area_um2,4850.94
lane,core_area_um2,11048.1
lane,die_area_um2,11048.1
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.007997
lane,period_ns,1.25
lane,power_mw,22.7801
lane,setup_slack_ns,0.09799
lane,synth_cells,24060
lane,timed_endpoints,32674
lane,wire_length_um,169513
