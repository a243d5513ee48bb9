name,figure,value
spot_engine,bench_bist_cycles,15422
spot_engine,bench_idle_from_ns,231
spot_engine,bench_idle_to_ns,18692
spot_engine,bench_sweep_cycles,2048
spot_engine,bench_workload_core_cycles,1269
spot_engine,bench_workload_from_ns,37539
spot_engine,bench_workload_full_lane_cycles,1269
spot_engine,bench_workload_longest_beat_gap,0
spot_engine,bench_workload_strip_beats,976
spot_engine,bench_workload_to_ns,47298
spot_engine,cell_area_um2,1.0077e+06
spot_engine,core_area_um2,4.93486e+06
spot_engine,die_area_um2,5.0725e+06
spot_engine,excepted_endpoints,640
spot_engine,exceptions,16
spot_engine,hold_slack_ns,0.097671
spot_engine,max_delays_ns,12.692
spot_engine,multicycles,3
spot_engine,period_ns,7.692
spot_engine,power_mw,58.4996
spot_engine,setup_slack_ns,0.448578
spot_engine,synth_cells,40402
spot_engine,timed_endpoints,82660
spot_engine,wire_length_um,4.19823e+06
spot_engine_130,bench_bist_cycles,15422
spot_engine_130,bench_idle_from_ns,231
spot_engine_130,bench_idle_to_ns,18692
spot_engine_130,bench_sweep_cycles,2048
spot_engine_130,bench_workload_core_cycles,1311
spot_engine_130,bench_workload_from_ns,36999
spot_engine_130,bench_workload_full_lane_cycles,1311
spot_engine_130,bench_workload_longest_beat_gap,0
spot_engine_130,bench_workload_strip_beats,1008
spot_engine_130,bench_workload_to_ns,47078
spot_engine_130,cell_area_um2,1.14623e+06
spot_engine_130,core_area_um2,4.93486e+06
spot_engine_130,die_area_um2,5.0725e+06
spot_engine_130,excepted_endpoints,652
spot_engine_130,exceptions,16
spot_engine_130,hold_slack_ns,0.110957
spot_engine_130,max_delays_ns,12.692
spot_engine_130,multicycles,3
spot_engine_130,period_ns,7.692
spot_engine_130,power_mw,66.4179
spot_engine_130,setup_slack_ns,0.437289
spot_engine_130,synth_cells,46991
spot_engine_130,timed_endpoints,95808
spot_engine_130,wire_length_um,4.63405e+06
spot_engine_150,bench_bist_cycles,15422
spot_engine_150,bench_idle_from_ns,200
spot_engine_150,bench_idle_to_ns,16198
spot_engine_150,bench_sweep_cycles,2048
spot_engine_150,bench_workload_core_cycles,1473
spot_engine_150,bench_workload_from_ns,33919
spot_engine_150,bench_workload_full_lane_cycles,1473
spot_engine_150,bench_workload_longest_beat_gap,0
spot_engine_150,bench_workload_strip_beats,982
spot_engine_150,bench_workload_to_ns,43738
spot_engine_150,cell_area_um2,1.03364e+06
spot_engine_150,core_area_um2,4.93486e+06
spot_engine_150,die_area_um2,5.0725e+06
spot_engine_150,excepted_endpoints,640
spot_engine_150,exceptions,16
spot_engine_150,hold_slack_ns,0.118507
spot_engine_150,max_delays_ns,11.666
spot_engine_150,multicycles,3
spot_engine_150,period_ns,6.666
spot_engine_150,power_mw,67.5534
spot_engine_150,setup_slack_ns,0.482845
spot_engine_150,synth_cells,41223
spot_engine_150,timed_endpoints,84970
spot_engine_150,wire_length_um,4.32603e+06
spot_engine_150lp,bench_bist_cycles,15422
spot_engine_150lp,bench_idle_from_ns,200
spot_engine_150lp,bench_idle_to_ns,16198
spot_engine_150lp,bench_sweep_cycles,2048
spot_engine_150lp,bench_workload_core_cycles,1473
spot_engine_150lp,bench_workload_from_ns,33919
spot_engine_150lp,bench_workload_full_lane_cycles,1473
spot_engine_150lp,bench_workload_longest_beat_gap,0
spot_engine_150lp,bench_workload_strip_beats,982
spot_engine_150lp,bench_workload_to_ns,43738
spot_engine_150lp,cell_area_um2,1.00501e+06
spot_engine_150lp,core_area_um2,4.93486e+06
spot_engine_150lp,die_area_um2,5.0725e+06
spot_engine_150lp,excepted_endpoints,640
spot_engine_150lp,exceptions,16
spot_engine_150lp,hold_slack_ns,0.101395
spot_engine_150lp,max_delays_ns,11.666
spot_engine_150lp,multicycles,3
spot_engine_150lp,period_ns,6.666
spot_engine_150lp,power_mw,53.1965
spot_engine_150lp,setup_slack_ns,0.344157
spot_engine_150lp,synth_cells,37005
spot_engine_150lp,timed_endpoints,85204
spot_engine_150lp,wire_length_um,4.24853e+06
spot_engine_150t,bench_bist_cycles,15422
spot_engine_150t,bench_idle_from_ns,200
spot_engine_150t,bench_idle_to_ns,16198
spot_engine_150t,bench_sweep_cycles,2048
spot_engine_150t,bench_workload_core_cycles,1512
spot_engine_150t,bench_workload_from_ns,33449
spot_engine_150t,bench_workload_full_lane_cycles,1512
spot_engine_150t,bench_workload_longest_beat_gap,0
spot_engine_150t,bench_workload_strip_beats,1008
spot_engine_150t,bench_workload_to_ns,43528
spot_engine_150t,cell_area_um2,1.14276e+06
spot_engine_150t,core_area_um2,4.93486e+06
spot_engine_150t,die_area_um2,5.0725e+06
spot_engine_150t,excepted_endpoints,2668
spot_engine_150t,exceptions,18
spot_engine_150t,hold_slack_ns,0.113561
spot_engine_150t,max_delays_ns,11.666
spot_engine_150t,multicycles,3
spot_engine_150t,period_ns,6.666
spot_engine_150t,power_mw,63.2408
spot_engine_150t,setup_slack_ns,0.368454
spot_engine_150t,synth_cells,43068
spot_engine_150t,timed_endpoints,96408
spot_engine_150t,wire_length_um,4.77933e+06
spot_engine_b4,bench_bist_cycles,15422
spot_engine_b4,bench_idle_from_ns,231
spot_engine_b4,bench_idle_to_ns,18692
spot_engine_b4,bench_sweep_cycles,2048
spot_engine_b4,bench_workload_core_cycles,655
spot_engine_b4,bench_workload_from_ns,31719
spot_engine_b4,bench_workload_full_lane_cycles,655
spot_engine_b4,bench_workload_longest_beat_gap,0
spot_engine_b4,bench_workload_strip_beats,504
spot_engine_b4,bench_workload_to_ns,36758
spot_engine_b4,cell_area_um2,672961
spot_engine_b4,core_area_um2,3.13994e+06
spot_engine_b4,die_area_um2,3.24992e+06
spot_engine_b4,excepted_endpoints,620
spot_engine_b4,exceptions,16
spot_engine_b4,hold_slack_ns,0.130399
spot_engine_b4,max_delays_ns,12.692
spot_engine_b4,multicycles,3
spot_engine_b4,period_ns,7.692
spot_engine_b4,power_mw,40.1997
spot_engine_b4,setup_slack_ns,0.852154
spot_engine_b4,synth_cells,25938
spot_engine_b4,timed_endpoints,56687
spot_engine_b4,wire_length_um,2.87003e+06
spot_engine_eco,bench_bist_cycles,15422
spot_engine_eco,bench_idle_from_ns,231
spot_engine_eco,bench_idle_to_ns,18692
spot_engine_eco,bench_sweep_cycles,2048
spot_engine_eco,bench_workload_core_cycles,1269
spot_engine_eco,bench_workload_from_ns,37539
spot_engine_eco,bench_workload_full_lane_cycles,1269
spot_engine_eco,bench_workload_longest_beat_gap,0
spot_engine_eco,bench_workload_strip_beats,976
spot_engine_eco,bench_workload_to_ns,47298
spot_engine_eco,cell_area_um2,1.0077e+06
spot_engine_eco,core_area_um2,4.93486e+06
spot_engine_eco,die_area_um2,5.0725e+06
spot_engine_eco,excepted_endpoints,640
spot_engine_eco,exceptions,16
spot_engine_eco,hold_slack_ns,0.09767
spot_engine_eco,max_delays_ns,12.692
spot_engine_eco,multicycles,3
spot_engine_eco,period_ns,7.692
spot_engine_eco,power_mw,58.5049
spot_engine_eco,setup_slack_ns,0.448658
spot_engine_eco,synth_cells,40417
spot_engine_eco,timed_endpoints,82666
spot_engine_eco,wire_length_um,4.20193e+06
spot_engine_trim,bench_bist_cycles,15422
spot_engine_trim,bench_idle_from_ns,200
spot_engine_trim,bench_idle_to_ns,16198
spot_engine_trim,bench_sweep_cycles,2048
spot_engine_trim,bench_workload_core_cycles,1473
spot_engine_trim,bench_workload_from_ns,33919
spot_engine_trim,bench_workload_full_lane_cycles,1473
spot_engine_trim,bench_workload_longest_beat_gap,0
spot_engine_trim,bench_workload_strip_beats,982
spot_engine_trim,bench_workload_to_ns,43738
spot_engine_trim,cell_area_um2,1.02021e+06
spot_engine_trim,core_area_um2,4.93486e+06
spot_engine_trim,die_area_um2,5.0725e+06
spot_engine_trim,excepted_endpoints,2176
spot_engine_trim,exceptions,18
spot_engine_trim,hold_slack_ns,0.099925
spot_engine_trim,max_delays_ns,11.666
spot_engine_trim,multicycles,3
spot_engine_trim,period_ns,6.666
spot_engine_trim,power_mw,65.5189
spot_engine_trim,setup_slack_ns,0.293401
spot_engine_trim,synth_cells,39064
spot_engine_trim,timed_endpoints,86036
spot_engine_trim,wire_length_um,4.38015e+06
