name,figure,value
dfs_detector,bench_cycles,121316
dfs_detector,bench_dropped_samples,0
dfs_detector,bench_power_from_ns,262829
dfs_detector,bench_power_to_ns,275047
dfs_detector,bench_update_cycles,12
dfs_detector,cell_area_um2,1.19071e+06
dfs_detector,core_area_um2,5.48903e+06
dfs_detector,die_area_um2,5.84817e+06
dfs_detector,excepted_endpoints,294
dfs_detector,exceptions,19
dfs_detector,hold_slack_ns,0.09213
dfs_detector,max_delays_ns,8
dfs_detector,period_ns,8.695
dfs_detector,power_mw,46.6104
dfs_detector,setup_slack_ns,0.052299
dfs_detector,synth_cells,131265
dfs_detector,timed_endpoints,65124
dfs_detector,wire_length_um,5.11838e+06
