name,figure,value
kmr,aspect_ratio,2.49828
kmr,bench_activity_end_ns,566806
kmr,bench_activity_start_ns,2139.9
kmr,bench_cycles,43472
kmr,bench_latency_extra_cycles,31
kmr,bench_pixels_per_cycle,1
kmr,cell_area_um2,354923
kmr,core_area_um2,7.13374e+06
kmr,die_area_um2,7.19694e+06
kmr,excepted_endpoints,1795
kmr,exceptions,14
kmr,hold_slack_ns,0.05332
kmr,max_delays_ns,39.9995
kmr,period_ns,13.333
kmr,power_mw,111.186
kmr,setup_slack_ns,0.391235
kmr,synth_cells,33744
kmr,timed_endpoints,16067
kmr,wire_length_um,1.50767e+06
kmr_eco,aspect_ratio,2.49828
kmr_eco,bench_activity_end_ns,566806
kmr_eco,bench_activity_start_ns,2139.9
kmr_eco,bench_cycles,43472
kmr_eco,bench_latency_extra_cycles,31
kmr_eco,bench_pixels_per_cycle,1
kmr_eco,cell_area_um2,348852
kmr_eco,core_area_um2,7.13374e+06
kmr_eco,die_area_um2,7.19694e+06
kmr_eco,eco_cells_changed,230
kmr_eco,excepted_endpoints,1808
kmr_eco,exceptions,14
kmr_eco,hold_slack_ns,0.04183
kmr_eco,max_delays_ns,39.9995
kmr_eco,period_ns,13.333
kmr_eco,power_mw,111.103
kmr_eco,setup_slack_ns,0.081451
kmr_eco,synth_cells,33921
kmr_eco,timed_endpoints,16098
kmr_eco,wire_length_um,1.51646e+06
