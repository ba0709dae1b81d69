name,figure,value
twine_lis,bench_frame_cycles,4160
twine_lis,bench_photons_per_frame,2048
twine_lis,cell_area_um2,464203
twine_lis,core_area_um2,7.02042e+06
twine_lis,die_area_um2,7.35512e+06
twine_lis,excepted_endpoints,261
twine_lis,exceptions,18
twine_lis,hold_slack_ns,0.065377
twine_lis,max_delays_ns,63.333
twine_lis,period_ns,13.333
twine_lis,power_mw,71.3078
twine_lis,setup_slack_ns,2.0972
twine_lis,synth_cells,24600
twine_lis,timed_endpoints,33727
twine_lis,wire_length_um,3.15867e+06
twine_lis-sat,bench_frame_cycles,4160
twine_lis-sat,bench_photons_per_frame,2048
twine_lis-sat,cell_area_um2,467237
twine_lis-sat,core_area_um2,7.02042e+06
twine_lis-sat,die_area_um2,7.35512e+06
twine_lis-sat,eco_cells,391
twine_lis-sat,excepted_endpoints,261
twine_lis-sat,exceptions,18
twine_lis-sat,hold_slack_ns,0.059801
twine_lis-sat,max_delays_ns,63.333
twine_lis-sat,period_ns,13.333
twine_lis-sat,power_mw,71.4302
twine_lis-sat,setup_slack_ns,1.948
twine_lis-sat,synth_cells,24620
twine_lis-sat,timed_endpoints,33751
twine_lis-sat,wire_length_um,3.19583e+06
twine_lis-sat-m1,bench_frame_cycles,4160
twine_lis-sat-m1,bench_photons_per_frame,2048
twine_lis-sat-m1,cell_area_um2,467237
twine_lis-sat-m1,core_area_um2,7.02042e+06
twine_lis-sat-m1,die_area_um2,7.35512e+06
twine_lis-sat-m1,excepted_endpoints,261
twine_lis-sat-m1,exceptions,18
twine_lis-sat-m1,hold_slack_ns,0.05969
twine_lis-sat-m1,max_delays_ns,63.333
twine_lis-sat-m1,metal_cells,0
twine_lis-sat-m1,period_ns,13.333
twine_lis-sat-m1,power_mw,71.4361
twine_lis-sat-m1,setup_slack_ns,1.94951
twine_lis-sat-m1,synth_cells,24581
twine_lis-sat-m1,timed_endpoints,33751
twine_lis-sat-m1,wire_length_um,3.20529e+06
twine_lis_85,bench_frame_cycles,4160
twine_lis_85,bench_photons_per_frame,2048
twine_lis_85,cell_area_um2,464203
twine_lis_85,core_area_um2,7.02042e+06
twine_lis_85,die_area_um2,7.35512e+06
twine_lis_85,excepted_endpoints,261
twine_lis_85,exceptions,18
twine_lis_85,hold_slack_ns,0.065377
twine_lis_85,max_delays_ns,61.765
twine_lis_85,period_ns,11.765
twine_lis_85,power_mw,73.2502
twine_lis_85,setup_slack_ns,0.529203
twine_lis_85,synth_cells,24600
twine_lis_85,timed_endpoints,33727
twine_lis_85,wire_length_um,3.15867e+06
twine_lis_85-sat,bench_frame_cycles,4160
twine_lis_85-sat,bench_photons_per_frame,2048
twine_lis_85-sat,cell_area_um2,467237
twine_lis_85-sat,core_area_um2,7.02042e+06
twine_lis_85-sat,die_area_um2,7.35512e+06
twine_lis_85-sat,eco_cells,391
twine_lis_85-sat,excepted_endpoints,261
twine_lis_85-sat,exceptions,18
twine_lis_85-sat,hold_slack_ns,0.059801
twine_lis_85-sat,max_delays_ns,61.765
twine_lis_85-sat,period_ns,11.765
twine_lis_85-sat,power_mw,73.3843
twine_lis_85-sat,setup_slack_ns,0.379998
twine_lis_85-sat,synth_cells,24620
twine_lis_85-sat,timed_endpoints,33751
twine_lis_85-sat,wire_length_um,3.19583e+06
twine_lis_85-sat-m1,bench_frame_cycles,4160
twine_lis_85-sat-m1,bench_photons_per_frame,2048
twine_lis_85-sat-m1,cell_area_um2,467237
twine_lis_85-sat-m1,core_area_um2,7.02042e+06
twine_lis_85-sat-m1,die_area_um2,7.35512e+06
twine_lis_85-sat-m1,excepted_endpoints,261
twine_lis_85-sat-m1,exceptions,18
twine_lis_85-sat-m1,hold_slack_ns,0.05969
twine_lis_85-sat-m1,max_delays_ns,61.765
twine_lis_85-sat-m1,metal_cells,0
twine_lis_85-sat-m1,period_ns,11.765
twine_lis_85-sat-m1,power_mw,73.391
twine_lis_85-sat-m1,setup_slack_ns,0.381508
twine_lis_85-sat-m1,synth_cells,24581
twine_lis_85-sat-m1,timed_endpoints,33751
twine_lis_85-sat-m1,wire_length_um,3.20529e+06
twine_lis_compact,bench_frame_cycles,4160
twine_lis_compact,bench_photons_per_frame,2048
twine_lis_compact,cell_area_um2,458280
twine_lis_compact,core_area_um2,5.93954e+06
twine_lis_compact,die_area_um2,6.25175e+06
twine_lis_compact,excepted_endpoints,261
twine_lis_compact,exceptions,18
twine_lis_compact,hold_slack_ns,0.090018
twine_lis_compact,max_delays_ns,63.333
twine_lis_compact,period_ns,13.333
twine_lis_compact,power_mw,70.7105
twine_lis_compact,setup_slack_ns,1.65337
twine_lis_compact,synth_cells,24600
twine_lis_compact,timed_endpoints,33727
twine_lis_compact,wire_length_um,3.15824e+06
twine_lis_compact-sat,bench_frame_cycles,4160
twine_lis_compact-sat,bench_photons_per_frame,2048
twine_lis_compact-sat,cell_area_um2,460866
twine_lis_compact-sat,core_area_um2,5.93954e+06
twine_lis_compact-sat,die_area_um2,6.25175e+06
twine_lis_compact-sat,eco_cells,356
twine_lis_compact-sat,excepted_endpoints,261
twine_lis_compact-sat,exceptions,18
twine_lis_compact-sat,hold_slack_ns,0.088588
twine_lis_compact-sat,max_delays_ns,63.333
twine_lis_compact-sat,period_ns,13.333
twine_lis_compact-sat,power_mw,70.8081
twine_lis_compact-sat,setup_slack_ns,1.65454
twine_lis_compact-sat,synth_cells,24620
twine_lis_compact-sat,timed_endpoints,33751
twine_lis_compact-sat,wire_length_um,3.19299e+06
twine_lis_compact-sat-m1,bench_frame_cycles,4160
twine_lis_compact-sat-m1,bench_photons_per_frame,2048
twine_lis_compact-sat-m1,cell_area_um2,460866
twine_lis_compact-sat-m1,core_area_um2,5.93954e+06
twine_lis_compact-sat-m1,die_area_um2,6.25175e+06
twine_lis_compact-sat-m1,excepted_endpoints,261
twine_lis_compact-sat-m1,exceptions,18
twine_lis_compact-sat-m1,hold_slack_ns,0.090566
twine_lis_compact-sat-m1,max_delays_ns,63.333
twine_lis_compact-sat-m1,metal_cells,0
twine_lis_compact-sat-m1,period_ns,13.333
twine_lis_compact-sat-m1,power_mw,70.8127
twine_lis_compact-sat-m1,setup_slack_ns,1.64392
twine_lis_compact-sat-m1,synth_cells,24581
twine_lis_compact-sat-m1,timed_endpoints,33751
twine_lis_compact-sat-m1,wire_length_um,3.2029e+06
