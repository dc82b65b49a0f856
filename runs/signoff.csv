name,figure,value
pictor,bench_num_correlators,4
pictor,bench_power_from_ns,3550
pictor,bench_power_to_ns,3.17522e+07
pictor,bench_umts_search_frames,3.175
pictor,cell_area_um2,1.18243e+06
pictor,core_area_um2,3.15524e+06
pictor,die_area_um2,6.18517e+06
pictor,excepted_endpoints,184
pictor,exceptions,18
pictor,hold_slack_ns,0.051413
pictor,max_delays_ns,8.6806
pictor,multicycles,4
pictor,period_ns,8.6806
pictor,setup_slack_ns,0.623054
pictor,synth_cells,59049
pictor,timed_endpoints,39574
pictor,umts_search_frames_over_rate,-0.825
pictor,wire_length_um,2.73552e+06
pictor8,bench_num_correlators,8
pictor8,bench_power_from_ns,3550
pictor8,bench_power_to_ns,2.57524e+07
pictor8,bench_umts_search_frames,2.575
pictor8,cell_area_um2,1.26941e+06
pictor8,core_area_um2,3.34758e+06
pictor8,die_area_um2,6.4516e+06
pictor8,excepted_endpoints,184
pictor8,exceptions,18
pictor8,hold_slack_ns,0.084231
pictor8,max_delays_ns,8.6806
pictor8,multicycles,4
pictor8,period_ns,8.6806
pictor8,setup_slack_ns,0.589801
pictor8,synth_cells,62627
pictor8,timed_endpoints,42355
pictor8,umts_search_frames_over_rate,-0.425
pictor8,wire_length_um,2.91391e+06
