name,figure,value
cse_tile,bench_position_cycles,116
cse_tile,bench_power_end_ns,44961
cse_tile,bench_power_start_ns,1954
cse_tile,cell_area_um2,4848.45
cse_tile,core_area_um2,7453.65
cse_tile,die_area_um2,7490.18
cse_tile,excepted_endpoints,0
cse_tile,exceptions,2
cse_tile,hold_slack_ns,0.002841
cse_tile,period_ns,0.943
cse_tile,power_mw,10.9072
cse_tile,setup_slack_ns,0.011153
cse_tile,synth_cells,31078
cse_tile,timed_endpoints,19116
cse_tile,wire_length_um,162011
cse_top,bench_position_cycles,116
cse_top,bench_power_end_ns,46387
cse_top,bench_power_start_ns,3008
cse_top,cell_area_um2,5723.23
cse_top,core_area_um2,83931.3
cse_top,die_area_um2,83931.3
cse_top,excepted_endpoints,1878
cse_top,exceptions,26
cse_top,hold_slack_ns,0.000874
cse_top,max_delays_ns,3.886
cse_top,period_ns,0.943
cse_top,power_mw,112.198
cse_top,setup_slack_ns,0.014397
cse_top,synth_cells,33048
cse_top,timed_endpoints,30778
cse_top,wire_length_um,273404
