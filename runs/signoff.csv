name,figure,value
thirsk_sic,bench_iteration_cycles,1342
thirsk_sic,cell_area_um2,8954.61
thirsk_sic,core_area_um2,24748.7
thirsk_sic,die_area_um2,26209
thirsk_sic,excepted_endpoints,2876
thirsk_sic,exceptions,25
thirsk_sic,hold_slack_ns,0.009782
thirsk_sic,max_delays_ns,20.9757
thirsk_sic,period_ns,0.941176
thirsk_sic,power_mw,114.388
thirsk_sic,setup_slack_ns,0.028116
thirsk_sic,synth_cells,50892
thirsk_sic,timed_endpoints,46313
thirsk_sic,wire_length_um,414686
