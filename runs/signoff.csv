name,figure,value
pictor,bench_num_correlators,4
pictor,bench_power_from_ns,3550
pictor,bench_power_to_ns,3.17522e+07
pictor,bench_umts_search_frames,3.175
pictor,cell_area_um2,1.18346e+06
pictor,core_area_um2,3.15524e+06
pictor,die_area_um2,6.18517e+06
pictor,excepted_endpoints,188
pictor,exceptions,18
pictor,hold_slack_ns,0.058421
pictor,max_delays_ns,8.6806
pictor,multicycles,4
pictor,period_ns,8.6806
pictor,setup_slack_ns,0.411866
pictor,synth_cells,57350
pictor,timed_endpoints,39155
pictor,umts_search_frames_over_rate,-0.825
pictor,wire_length_um,2.68923e+06
