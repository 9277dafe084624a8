name,figure,value
dcmp_slice,bench_samples_per_cycle,2
dcmp_slice,bench_slice_latency_cycles,6
dcmp_slice,cell_area_um2,1.01924e+06
dcmp_slice,core_area_um2,2.32471e+06
dcmp_slice,die_area_um2,2.39175e+06
dcmp_slice,excepted_endpoints,0
dcmp_slice,exceptions,7
dcmp_slice,hold_slack_ns,0.050967
dcmp_slice,period_ns,8.51
dcmp_slice,power_mw,24.738
dcmp_slice,setup_slack_ns,0.049719
dcmp_slice,synth_cells,50115
dcmp_slice,timed_endpoints,55203
dcmp_slice,wire_length_um,5.08515e+06
dcmp_top,bench_samples_per_cycle,2
dcmp_top,cell_area_um2,709978
dcmp_top,core_area_um2,1.14099e+07
dcmp_top,die_area_um2,1.15159e+07
dcmp_top,excepted_endpoints,1210
dcmp_top,exceptions,40
dcmp_top,hold_slack_ns,0.015353
dcmp_top,max_delays_ns,16.51
dcmp_top,period_ns,8.51
dcmp_top,power_mw,129.438
dcmp_top,setup_slack_ns,0.190102
dcmp_top,synth_cells,19391
dcmp_top,timed_endpoints,44421
dcmp_top,wire_length_um,2.61436e+06
dcmp_top_eco,bench_samples_per_cycle,2
dcmp_top_eco,cell_area_um2,694326
dcmp_top_eco,core_area_um2,1.14022e+07
dcmp_top_eco,die_area_um2,1.15082e+07
dcmp_top_eco,excepted_endpoints,1194
dcmp_top_eco,exceptions,40
dcmp_top_eco,hold_slack_ns,0.035417
dcmp_top_eco,max_delays_ns,16.51
dcmp_top_eco,period_ns,8.51
dcmp_top_eco,power_mw,120.477
dcmp_top_eco,setup_slack_ns,0.087449
dcmp_top_eco,synth_cells,18957
dcmp_top_eco,timed_endpoints,43785
dcmp_top_eco,wire_length_um,2.57256e+06
