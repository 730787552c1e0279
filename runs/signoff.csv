name,figure,value
kmr,aspect_ratio,2.49828
kmr,bench_activity_end_ns,566806
kmr,bench_activity_start_ns,2139.9
kmr,bench_cycles,43472
kmr,bench_latency_extra_cycles,31
kmr,bench_pixels_per_cycle,1
kmr,cell_area_um2,357380
kmr,core_area_um2,7.13374e+06
kmr,die_area_um2,7.19694e+06
kmr,excepted_endpoints,1839
kmr,exceptions,14
kmr,hold_slack_ns,0.052837
kmr,max_delays_ns,39.9995
kmr,period_ns,13.333
kmr,power_mw,111.609
kmr,setup_slack_ns,0.074937
kmr,synth_cells,33916
kmr,timed_endpoints,16086
kmr,wire_length_um,1.52837e+06
kmr_eco,aspect_ratio,2.49828
kmr_eco,bench_activity_end_ns,566806
kmr_eco,bench_activity_start_ns,2139.9
kmr_eco,bench_cycles,43472
kmr_eco,bench_latency_extra_cycles,31
kmr_eco,bench_pixels_per_cycle,1
kmr_eco,cell_area_um2,350877
kmr_eco,core_area_um2,7.13374e+06
kmr_eco,die_area_um2,7.19694e+06
kmr_eco,eco_cells_changed,238
kmr_eco,excepted_endpoints,1862
kmr_eco,exceptions,14
kmr_eco,hold_slack_ns,0.047176
kmr_eco,max_delays_ns,39.9995
kmr_eco,period_ns,13.333
kmr_eco,power_mw,111.415
kmr_eco,setup_slack_ns,0.072529
kmr_eco,synth_cells,34103
kmr_eco,timed_endpoints,16122
kmr_eco,wire_length_um,1.53571e+06
kmr_meco,aspect_ratio,2.49828
kmr_meco,bench_activity_end_ns,566806
kmr_meco,bench_activity_start_ns,2139.9
kmr_meco,bench_cycles,43472
kmr_meco,bench_latency_extra_cycles,31
kmr_meco,bench_pixels_per_cycle,1
kmr_meco,cell_area_um2,357380
kmr_meco,core_area_um2,7.13374e+06
kmr_meco,die_area_um2,7.19694e+06
kmr_meco,excepted_endpoints,1862
kmr_meco,exceptions,14
kmr_meco,hold_slack_ns,0.052551
kmr_meco,max_delays_ns,39.9995
kmr_meco,meco_cells_changed,0
kmr_meco,meco_nets_rerouted,510
kmr_meco,period_ns,13.333
kmr_meco,power_mw,111.657
kmr_meco,setup_slack_ns,0.074685
kmr_meco,synth_cells,34103
kmr_meco,timed_endpoints,16122
kmr_meco,wire_length_um,1.54236e+06
