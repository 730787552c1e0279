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
kmr_eco,cell_area_um2,349764
kmr_eco,core_area_um2,7.13374e+06
kmr_eco,die_area_um2,7.19694e+06
kmr_eco,eco_cells_changed,238
kmr_eco,excepted_endpoints,1818
kmr_eco,exceptions,14
kmr_eco,hold_slack_ns,0.050916
kmr_eco,max_delays_ns,39.9995
kmr_eco,period_ns,13.333
kmr_eco,power_mw,111.011
kmr_eco,setup_slack_ns,0.195243
kmr_eco,synth_cells,33921
kmr_eco,timed_endpoints,16103
kmr_eco,wire_length_um,1.5154e+06
kmr_meco,aspect_ratio,2.49828
kmr_meco,bench_activity_end_ns,566806
kmr_meco,bench_activity_start_ns,2139.9
kmr_meco,bench_cycles,43472
kmr_meco,bench_latency_extra_cycles,31
kmr_meco,bench_pixels_per_cycle,1
kmr_meco,cell_area_um2,354923
kmr_meco,core_area_um2,7.13374e+06
kmr_meco,die_area_um2,7.19694e+06
kmr_meco,excepted_endpoints,1822
kmr_meco,exceptions,14
kmr_meco,hold_slack_ns,0.053312
kmr_meco,max_delays_ns,39.9995
kmr_meco,meco_cells_changed,0
kmr_meco,meco_nets_rerouted,533
kmr_meco,period_ns,13.333
kmr_meco,power_mw,111.238
kmr_meco,setup_slack_ns,-2.26812
kmr_meco,synth_cells,33921
kmr_meco,timed_endpoints,16105
kmr_meco,wire_length_um,1.53618e+06
