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
thirsk_sic_c60,bench_iteration_cycles,1342
thirsk_sic_c60,cell_area_um2,9082.04
thirsk_sic_c60,core_area_um2,21611.2
thirsk_sic_c60,die_area_um2,22977.1
thirsk_sic_c60,excepted_endpoints,2876
thirsk_sic_c60,exceptions,25
thirsk_sic_c60,hold_slack_ns,0.011389
thirsk_sic_c60,max_delays_ns,20.9757
thirsk_sic_c60,period_ns,0.941176
thirsk_sic_c60,power_mw,114.595
thirsk_sic_c60,setup_slack_ns,0.036561
thirsk_sic_c60,synth_cells,51993
thirsk_sic_c60,timed_endpoints,46313
thirsk_sic_c60,wire_length_um,415198
thirsk_sic_cdc,bench_iteration_cycles,1342
thirsk_sic_cdc,cell_area_um2,9147.43
thirsk_sic_cdc,core_area_um2,24748.7
thirsk_sic_cdc,die_area_um2,26209
thirsk_sic_cdc,excepted_endpoints,2876
thirsk_sic_cdc,exceptions,25
thirsk_sic_cdc,hold_slack_ns,0.002634
thirsk_sic_cdc,max_delays_ns,20.9757
thirsk_sic_cdc,period_ns,0.941176
thirsk_sic_cdc,power_mw,114.437
thirsk_sic_cdc,setup_slack_ns,0.04789
thirsk_sic_cdc,synth_cells,51469
thirsk_sic_cdc,timed_endpoints,46341
thirsk_sic_cdc,wire_length_um,414801
thirsk_sic_eco1,bench_iteration_cycles,1342
thirsk_sic_eco1,cell_area_um2,8955.9
thirsk_sic_eco1,core_area_um2,24748.7
thirsk_sic_eco1,die_area_um2,26209
thirsk_sic_eco1,excepted_endpoints,2876
thirsk_sic_eco1,exceptions,25
thirsk_sic_eco1,hold_slack_ns,0.009773
thirsk_sic_eco1,max_delays_ns,20.9757
thirsk_sic_eco1,period_ns,0.941176
thirsk_sic_eco1,power_mw,114.388
thirsk_sic_eco1,setup_slack_ns,0.028107
thirsk_sic_eco1,synth_cells,51993
thirsk_sic_eco1,timed_endpoints,46313
thirsk_sic_eco1,wire_length_um,414963
thirsk_sic_eco2,bench_iteration_cycles,1342
thirsk_sic_eco2,cell_area_um2,9076.37
thirsk_sic_eco2,core_area_um2,24748.7
thirsk_sic_eco2,die_area_um2,26209
thirsk_sic_eco2,excepted_endpoints,2876
thirsk_sic_eco2,exceptions,25
thirsk_sic_eco2,hold_slack_ns,0.009801
thirsk_sic_eco2,max_delays_ns,20.9757
thirsk_sic_eco2,period_ns,0.941176
thirsk_sic_eco2,power_mw,114.39
thirsk_sic_eco2,setup_slack_ns,0.028075
thirsk_sic_eco2,synth_cells,50940
thirsk_sic_eco2,timed_endpoints,46313
thirsk_sic_eco2,wire_length_um,415680
thirsk_sic_g12,bench_iteration_cycles,1340
thirsk_sic_g12,cell_area_um2,9119.67
thirsk_sic_g12,core_area_um2,24748.7
thirsk_sic_g12,die_area_um2,26209
thirsk_sic_g12,excepted_endpoints,2876
thirsk_sic_g12,exceptions,25
thirsk_sic_g12,hold_slack_ns,0.011313
thirsk_sic_g12,max_delays_ns,20.8678
thirsk_sic_g12,period_ns,0.833333
thirsk_sic_g12,power_mw,121.216
thirsk_sic_g12,setup_slack_ns,0.018459
thirsk_sic_g12,synth_cells,52225
thirsk_sic_g12,timed_endpoints,46313
thirsk_sic_g12,wire_length_um,420591
thirsk_sic_sp,bench_iteration_cycles,1342
thirsk_sic_sp,cell_area_um2,9076.37
thirsk_sic_sp,core_area_um2,24748.7
thirsk_sic_sp,die_area_um2,26209
thirsk_sic_sp,excepted_endpoints,2876
thirsk_sic_sp,exceptions,25
thirsk_sic_sp,hold_slack_ns,0.009779
thirsk_sic_sp,max_delays_ns,20.9757
thirsk_sic_sp,period_ns,0.941176
thirsk_sic_sp,power_mw,114.39
thirsk_sic_sp,setup_slack_ns,0.028101
thirsk_sic_sp,synth_cells,51993
thirsk_sic_sp,timed_endpoints,46313
thirsk_sic_sp,wire_length_um,415595
