name,figure,value
kmr,aspect_ratio,2.49828
kmr,bench_activity_end_ns,566806
kmr,bench_activity_start_ns,2139.9
kmr,bench_cycles,43472
kmr,bench_latency_extra_cycles,31
kmr,bench_pixels_per_cycle,1
kmr,cell_area_um2,357186
kmr,core_area_um2,7.13374e+06
kmr,die_area_um2,7.19694e+06
kmr,excepted_endpoints,1787
kmr,exceptions,14
kmr,hold_slack_ns,0.050702
kmr,max_delays_ns,39.9995
kmr,period_ns,13.333
kmr,power_mw,111.459
kmr,setup_slack_ns,0.517565
kmr,synth_cells,33744
kmr,timed_endpoints,16063
kmr,wire_length_um,1.51149e+06
kmr_eco,aspect_ratio,2.49828
kmr_eco,bench_activity_end_ns,566806
kmr_eco,bench_activity_start_ns,2139.9
kmr_eco,bench_cycles,43472
kmr_eco,bench_latency_extra_cycles,31
kmr_eco,bench_pixels_per_cycle,1
kmr_eco,cell_area_um2,350619
kmr_eco,core_area_um2,7.13374e+06
kmr_eco,die_area_um2,7.19694e+06
kmr_eco,eco_cells_changed,231
kmr_eco,excepted_endpoints,1810
kmr_eco,exceptions,14
kmr_eco,hold_slack_ns,0.051482
kmr_eco,max_delays_ns,39.9995
kmr_eco,period_ns,13.333
kmr_eco,power_mw,111.276
kmr_eco,setup_slack_ns,0.296609
kmr_eco,synth_cells,33921
kmr_eco,timed_endpoints,16099
kmr_eco,wire_length_um,1.52088e+06
kmr_meco,aspect_ratio,2.49828
kmr_meco,bench_activity_end_ns,566806
kmr_meco,bench_activity_start_ns,2139.9
kmr_meco,bench_cycles,43472
kmr_meco,bench_latency_extra_cycles,31
kmr_meco,bench_pixels_per_cycle,1
kmr_meco,cell_area_um2,357186
kmr_meco,core_area_um2,7.13374e+06
kmr_meco,die_area_um2,7.19694e+06
kmr_meco,excepted_endpoints,1810
kmr_meco,exceptions,14
kmr_meco,hold_slack_ns,0.051189
kmr_meco,max_delays_ns,39.9995
kmr_meco,meco_cells_changed,0
kmr_meco,meco_nets_rerouted,453
kmr_meco,period_ns,13.333
kmr_meco,power_mw,111.51
kmr_meco,setup_slack_ns,0.155575
kmr_meco,synth_cells,33921
kmr_meco,timed_endpoints,16099
kmr_meco,wire_length_um,1.53151e+06
