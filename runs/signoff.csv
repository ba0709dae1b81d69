name,figure,value
twine_lis,bench_frame_cycles,4160
twine_lis,bench_photons_per_frame,2048
twine_lis,cell_area_um2,481756
twine_lis,core_area_um2,7.02042e+06
twine_lis,die_area_um2,7.35512e+06
twine_lis,excepted_endpoints,261
twine_lis,exceptions,18
twine_lis,hold_slack_ns,0.114798
twine_lis,max_delays_ns,63.333
twine_lis,period_ns,13.333
twine_lis,power_mw,71.5719
twine_lis,setup_slack_ns,1.60303
twine_lis,synth_cells,24600
twine_lis,timed_endpoints,33727
twine_lis,wire_length_um,3.18582e+06
twine_lis-sat,bench_frame_cycles,4160
twine_lis-sat,bench_photons_per_frame,2048
twine_lis-sat,cell_area_um2,439894
twine_lis-sat,core_area_um2,7.02042e+06
twine_lis-sat,die_area_um2,7.35512e+06
twine_lis-sat,eco_cells,357
twine_lis-sat,excepted_endpoints,261
twine_lis-sat,exceptions,18
twine_lis-sat,hold_slack_ns,0.039767
twine_lis-sat,max_delays_ns,63.333
twine_lis-sat,period_ns,13.333
twine_lis-sat,power_mw,70.7019
twine_lis-sat,setup_slack_ns,0.402906
twine_lis-sat,synth_cells,24625
twine_lis-sat,timed_endpoints,33679
twine_lis-sat,wire_length_um,2.9302e+06
