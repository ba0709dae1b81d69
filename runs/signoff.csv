name,figure,value
twine_lis,bench_frame_cycles,4160
twine_lis,bench_photons_per_frame,2048
twine_lis,cell_area_um2,403653
twine_lis,core_area_um2,7.02042e+06
twine_lis,die_area_um2,7.35512e+06
twine_lis,excepted_endpoints,194
twine_lis,exceptions,16
twine_lis,hold_slack_ns,0.079859
twine_lis,max_delays_ns,63.333
twine_lis,period_ns,13.333
twine_lis,power_mw,114.427
twine_lis,setup_slack_ns,0.852689
twine_lis,synth_cells,25368
twine_lis,timed_endpoints,33522
twine_lis,wire_length_um,2.83882e+06
