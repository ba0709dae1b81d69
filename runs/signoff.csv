name,figure,value
twine_lis,bench_frame_cycles,4160
twine_lis,bench_photons_per_frame,2048
twine_lis,cell_area_um2,455305
twine_lis,core_area_um2,7.02042e+06
twine_lis,die_area_um2,7.35512e+06
twine_lis,excepted_endpoints,261
twine_lis,exceptions,18
twine_lis,hold_slack_ns,0.092915
twine_lis,max_delays_ns,63.333
twine_lis,period_ns,13.333
twine_lis,power_mw,71.5511
twine_lis,setup_slack_ns,0.674554
twine_lis,synth_cells,24600
twine_lis,timed_endpoints,33727
twine_lis,wire_length_um,3.18588e+06
twine_lis-sat,bench_frame_cycles,4160
twine_lis-sat,bench_photons_per_frame,2048
twine_lis-sat,cell_area_um2,457774
twine_lis-sat,core_area_um2,7.02042e+06
twine_lis-sat,die_area_um2,7.35512e+06
twine_lis-sat,eco_cells,365
twine_lis-sat,excepted_endpoints,261
twine_lis-sat,exceptions,18
twine_lis-sat,hold_slack_ns,0.091051
twine_lis-sat,max_delays_ns,63.333
twine_lis-sat,period_ns,13.333
twine_lis-sat,power_mw,71.6564
twine_lis-sat,setup_slack_ns,0.619883
twine_lis-sat,synth_cells,24620
twine_lis-sat,timed_endpoints,33751
twine_lis-sat,wire_length_um,3.23103e+06
twine_lis-sat-m1,bench_frame_cycles,4160
twine_lis-sat-m1,bench_photons_per_frame,2048
twine_lis-sat-m1,cell_area_um2,457774
twine_lis-sat-m1,core_area_um2,7.02042e+06
twine_lis-sat-m1,die_area_um2,7.35512e+06
twine_lis-sat-m1,excepted_endpoints,261
twine_lis-sat-m1,exceptions,18
twine_lis-sat-m1,hold_slack_ns,0.091547
twine_lis-sat-m1,max_delays_ns,63.333
twine_lis-sat-m1,metal_cells,0
twine_lis-sat-m1,period_ns,13.333
twine_lis-sat-m1,power_mw,71.6624
twine_lis-sat-m1,setup_slack_ns,0.617218
twine_lis-sat-m1,synth_cells,24581
twine_lis-sat-m1,timed_endpoints,33751
twine_lis-sat-m1,wire_length_um,3.24201e+06
