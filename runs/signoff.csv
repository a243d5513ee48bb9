name,figure,value
spot_engine,bench_bist_cycles,15422
spot_engine,bench_idle_from_ns,231
spot_engine,bench_idle_to_ns,18692
spot_engine,bench_sweep_cycles,2048
spot_engine,bench_workload_from_ns,20991
spot_engine,bench_workload_to_ns,70382
spot_engine,cell_area_um2,1.00484e+06
spot_engine,core_area_um2,4.93486e+06
spot_engine,die_area_um2,5.0725e+06
spot_engine,excepted_endpoints,640
spot_engine,exceptions,16
spot_engine,hold_slack_ns,0.014617
spot_engine,max_delays_ns,12.692
spot_engine,multicycles,3
spot_engine,period_ns,7.692
spot_engine,power_mw,49.6866
spot_engine,setup_slack_ns,0.449274
spot_engine,synth_cells,40402
spot_engine,timed_endpoints,82660
spot_engine,wire_length_um,4.19487e+06
