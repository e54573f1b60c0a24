name,figure,value
dfs_detector,bench_cycles,121316
dfs_detector,bench_dropped_samples,0
dfs_detector,bench_power_from_ns,262829
dfs_detector,bench_power_to_ns,275047
dfs_detector,bench_update_cycles,12
dfs_detector,cell_area_um2,1.11875e+06
dfs_detector,core_area_um2,5.35508e+06
dfs_detector,die_area_um2,5.70987e+06
dfs_detector,excepted_endpoints,312
dfs_detector,exceptions,20
dfs_detector,hold_slack_ns,0.074602
dfs_detector,max_delays_ns,8
dfs_detector,period_ns,8.695
dfs_detector,power_mw,47.6099
dfs_detector,setup_slack_ns,0.097252
dfs_detector,synth_cells,121686
dfs_detector,timed_endpoints,60833
dfs_detector,wire_length_um,4.97683e+06
