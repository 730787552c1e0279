name,figure,value
kmr,aspect_ratio,2.49918
kmr,bench_activity_end_ns,566806
kmr,bench_activity_start_ns,2139.9
kmr,bench_cycles,43472
kmr,bench_latency_extra_cycles,31
kmr,bench_pixels_per_cycle,1
kmr,cell_area_um2,383861
kmr,core_area_um2,7.13374e+06
kmr,die_area_um2,7.19694e+06
kmr,excepted_endpoints,1787
kmr,exceptions,14
kmr,hold_slack_ns,0.042892
kmr,max_delays_ns,39.9995
kmr,period_ns,13.333
kmr,power_mw,124.643
kmr,setup_slack_ns,0.198799
kmr,synth_cells,33824
kmr,timed_endpoints,16071
kmr,wire_length_um,1.52218e+06
