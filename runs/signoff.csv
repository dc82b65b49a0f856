name,figure,value
pictor,bench_power_from_ns,2395
pictor,bench_power_to_ns,2.57512e+07
pictor,bench_umts_search_frames,2.575
pictor,cell_area_um2,1.25881e+06
pictor,core_area_um2,3.23784e+06
pictor,die_area_um2,6.3001e+06
pictor,excepted_endpoints,188
pictor,exceptions,18
pictor,hold_slack_ns,0.098104
pictor,max_delays_ns,8.6806
pictor,multicycles,4
pictor,period_ns,8.6806
pictor,setup_slack_ns,0.23005
pictor,synth_cells,60987
pictor,timed_endpoints,41928
pictor,wire_length_um,2.84332e+06
