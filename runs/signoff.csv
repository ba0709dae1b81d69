name,figure,value
twine_lis,bench_frame_cycles,4160
twine_lis,bench_photons_per_frame,2048
twine_lis,cell_area_um2,459175
twine_lis,core_area_um2,7.02042e+06
twine_lis,die_area_um2,7.35512e+06
twine_lis,excepted_endpoints,261
twine_lis,exceptions,18
twine_lis,hold_slack_ns,0.087359
twine_lis,max_delays_ns,63.333
twine_lis,period_ns,13.333
twine_lis,power_mw,71.3271
twine_lis,setup_slack_ns,1.7992
twine_lis,synth_cells,24468
twine_lis,timed_endpoints,33697
twine_lis,wire_length_um,3.05362e+06
twine_lis-sat,bench_frame_cycles,4160
twine_lis-sat,bench_photons_per_frame,2048
twine_lis-sat,cell_area_um2,461630
twine_lis-sat,core_area_um2,7.02042e+06
twine_lis-sat,die_area_um2,7.35512e+06
twine_lis-sat,eco_cells,356
twine_lis-sat,excepted_endpoints,263
twine_lis-sat,exceptions,18
twine_lis-sat,hold_slack_ns,0.082462
twine_lis-sat,max_delays_ns,63.333
twine_lis-sat,period_ns,13.333
twine_lis-sat,power_mw,71.4052
twine_lis-sat,setup_slack_ns,1.75381
twine_lis-sat,synth_cells,24422
twine_lis-sat,timed_endpoints,33722
twine_lis-sat,wire_length_um,3.09005e+06
twine_lis-sat-m1,bench_frame_cycles,4160
twine_lis-sat-m1,bench_photons_per_frame,2048
twine_lis-sat-m1,cell_area_um2,461630
twine_lis-sat-m1,core_area_um2,7.02042e+06
twine_lis-sat-m1,die_area_um2,7.35512e+06
twine_lis-sat-m1,excepted_endpoints,263
twine_lis-sat-m1,exceptions,18
twine_lis-sat-m1,hold_slack_ns,0.077712
twine_lis-sat-m1,max_delays_ns,63.333
twine_lis-sat-m1,metal_cells,0
twine_lis-sat-m1,period_ns,13.333
twine_lis-sat-m1,power_mw,71.4138
twine_lis-sat-m1,setup_slack_ns,1.74191
twine_lis-sat-m1,synth_cells,24417
twine_lis-sat-m1,timed_endpoints,33722
twine_lis-sat-m1,wire_length_um,3.09995e+06
twine_lis_85,bench_frame_cycles,4160
twine_lis_85,bench_photons_per_frame,2048
twine_lis_85,cell_area_um2,459175
twine_lis_85,core_area_um2,7.02042e+06
twine_lis_85,die_area_um2,7.35512e+06
twine_lis_85,excepted_endpoints,261
twine_lis_85,exceptions,18
twine_lis_85,hold_slack_ns,0.087359
twine_lis_85,max_delays_ns,61.765
twine_lis_85,period_ns,11.765
twine_lis_85,power_mw,73.298
twine_lis_85,setup_slack_ns,0.231196
twine_lis_85,synth_cells,24468
twine_lis_85,timed_endpoints,33697
twine_lis_85,wire_length_um,3.05362e+06
twine_lis_85-sat,bench_frame_cycles,4160
twine_lis_85-sat,bench_photons_per_frame,2048
twine_lis_85-sat,cell_area_um2,461630
twine_lis_85-sat,core_area_um2,7.02042e+06
twine_lis_85-sat,die_area_um2,7.35512e+06
twine_lis_85-sat,eco_cells,356
twine_lis_85-sat,excepted_endpoints,263
twine_lis_85-sat,exceptions,18
twine_lis_85-sat,hold_slack_ns,0.082462
twine_lis_85-sat,max_delays_ns,61.765
twine_lis_85-sat,period_ns,11.765
twine_lis_85-sat,power_mw,73.3837
twine_lis_85-sat,setup_slack_ns,0.185811
twine_lis_85-sat,synth_cells,24422
twine_lis_85-sat,timed_endpoints,33722
twine_lis_85-sat,wire_length_um,3.09005e+06
twine_lis_85-sat-m1,bench_frame_cycles,4160
twine_lis_85-sat-m1,bench_photons_per_frame,2048
twine_lis_85-sat-m1,cell_area_um2,461630
twine_lis_85-sat-m1,core_area_um2,7.02042e+06
twine_lis_85-sat-m1,die_area_um2,7.35512e+06
twine_lis_85-sat-m1,excepted_endpoints,263
twine_lis_85-sat-m1,exceptions,18
twine_lis_85-sat-m1,hold_slack_ns,0.077712
twine_lis_85-sat-m1,max_delays_ns,61.765
twine_lis_85-sat-m1,metal_cells,0
twine_lis_85-sat-m1,period_ns,11.765
twine_lis_85-sat-m1,power_mw,73.3931
twine_lis_85-sat-m1,setup_slack_ns,0.173909
twine_lis_85-sat-m1,synth_cells,24417
twine_lis_85-sat-m1,timed_endpoints,33722
twine_lis_85-sat-m1,wire_length_um,3.09995e+06
twine_lis_compact,bench_frame_cycles,4160
twine_lis_compact,bench_photons_per_frame,2048
twine_lis_compact,cell_area_um2,459830
twine_lis_compact,core_area_um2,5.93954e+06
twine_lis_compact,die_area_um2,6.25175e+06
twine_lis_compact,excepted_endpoints,267
twine_lis_compact,exceptions,18
twine_lis_compact,hold_slack_ns,0.083299
twine_lis_compact,max_delays_ns,63.333
twine_lis_compact,period_ns,13.333
twine_lis_compact,power_mw,71.2331
twine_lis_compact,setup_slack_ns,1.51555
twine_lis_compact,synth_cells,24468
twine_lis_compact,timed_endpoints,33700
twine_lis_compact,wire_length_um,3.18622e+06
twine_lis_compact-sat,bench_frame_cycles,4160
twine_lis_compact-sat,bench_photons_per_frame,2048
twine_lis_compact-sat,cell_area_um2,462246
twine_lis_compact-sat,core_area_um2,5.93954e+06
twine_lis_compact-sat,die_area_um2,6.25175e+06
twine_lis_compact-sat,eco_cells,360
twine_lis_compact-sat,excepted_endpoints,269
twine_lis_compact-sat,exceptions,18
twine_lis_compact-sat,hold_slack_ns,0.080866
twine_lis_compact-sat,max_delays_ns,63.333
twine_lis_compact-sat,period_ns,13.333
twine_lis_compact-sat,power_mw,71.3148
twine_lis_compact-sat,setup_slack_ns,0.996659
twine_lis_compact-sat,synth_cells,24422
twine_lis_compact-sat,timed_endpoints,33725
twine_lis_compact-sat,wire_length_um,3.21504e+06
twine_lis_compact-sat-m1,bench_frame_cycles,4160
twine_lis_compact-sat-m1,bench_photons_per_frame,2048
twine_lis_compact-sat-m1,cell_area_um2,462246
twine_lis_compact-sat-m1,core_area_um2,5.93954e+06
twine_lis_compact-sat-m1,die_area_um2,6.25175e+06
twine_lis_compact-sat-m1,excepted_endpoints,269
twine_lis_compact-sat-m1,exceptions,18
twine_lis_compact-sat-m1,hold_slack_ns,0.079401
twine_lis_compact-sat-m1,max_delays_ns,63.333
twine_lis_compact-sat-m1,metal_cells,0
twine_lis_compact-sat-m1,period_ns,13.333
twine_lis_compact-sat-m1,power_mw,71.3229
twine_lis_compact-sat-m1,setup_slack_ns,1.00529
twine_lis_compact-sat-m1,synth_cells,24417
twine_lis_compact-sat-m1,timed_endpoints,33725
twine_lis_compact-sat-m1,wire_length_um,3.22471e+06
