name,figure,value
tf_engine,bench_cycles,7596
tf_engine,bench_hits_dropped,0
tf_engine,bench_lane_update_interval,4
tf_engine,bench_power_from_ns,45061
tf_engine,bench_power_to_ns,57861
tf_engine,bench_windows_late,0
tf_engine,cell_area_um2,1.68777e+06
tf_engine,core_area_um2,3.11079e+06
tf_engine,die_area_um2,3.11079e+06
tf_engine,excepted_endpoints,4322
tf_engine,exceptions,8
tf_engine,hold_slack_ns,0.129126
tf_engine,max_delays_ns,22
tf_engine,period_ns,6.25
tf_engine,power_mw,89.6204
tf_engine,setup_slack_ns,0.235149
tf_engine,synth_cells,84347
tf_engine,timed_endpoints,88559
tf_engine,wire_length_um,5.15664e+06
tf_top,bench_cycles,7596
tf_top,bench_hits_dropped,0
tf_top,bench_lane_update_interval,4
tf_top,bench_power_from_ns,45061
tf_top,bench_power_to_ns,57861
tf_top,bench_windows_late,0
tf_top,cell_area_um2,1.14623e+06
tf_top,core_area_um2,1.58656e+07
tf_top,die_area_um2,1.66977e+07
tf_top,excepted_endpoints,5838
tf_top,exceptions,24
tf_top,hold_slack_ns,0.117079
tf_top,max_delays_ns,112.5
tf_top,period_ns,6.25
tf_top,power_mw,384.952
tf_top,setup_slack_ns,0.400637
tf_top,synth_cells,33298
tf_top,timed_endpoints,83301
tf_top,wire_length_um,4.49161e+06
