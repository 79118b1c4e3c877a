name,figure,value
pme_slice,bench_idle_from_ns,1014.23
pme_slice,bench_idle_to_ns,3850.22
pme_slice,bench_pair_cycles,44522
pme_slice,bench_workload_from_ns,2103.6
pme_slice,bench_workload_to_ns,33669
pme_slice,cell_area_um2,8667.2
pme_slice,core_area_um2,41208
pme_slice,die_area_um2,42092.1
pme_slice,excepted_endpoints,0
pme_slice,exceptions,1
pme_slice,hold_slack_ns,0.00528
pme_slice,period_ns,0.709
pme_slice,power_mw,148.17
pme_slice,setup_slack_ns,0.001997
pme_slice,synth_cells,42294
pme_slice,timed_endpoints,54244
pme_slice,wire_length_um,670973
pme_slice_1500,bench_idle_from_ns,954.045
pme_slice_1500,bench_idle_to_ns,3618.05
pme_slice_1500,bench_pair_cycles,44522
pme_slice_1500,bench_workload_from_ns,1984.01
pme_slice_1500,bench_workload_to_ns,31635
pme_slice_1500,cell_area_um2,8583.65
pme_slice_1500,core_area_um2,41208
pme_slice_1500,die_area_um2,42092.1
pme_slice_1500,excepted_endpoints,0
pme_slice_1500,exceptions,1
pme_slice_1500,hold_slack_ns,0.004111
pme_slice_1500,period_ns,0.666
pme_slice_1500,power_mw,154.429
pme_slice_1500,setup_slack_ns,0.000141
pme_slice_1500,synth_cells,43243
pme_slice_1500,timed_endpoints,54244
pme_slice_1500,wire_length_um,690231
pme_slice_final,bench_idle_from_ns,1014.23
pme_slice_final,bench_idle_to_ns,3850.22
pme_slice_final,bench_pair_cycles,44522
pme_slice_final,bench_workload_from_ns,2103.6
pme_slice_final,bench_workload_to_ns,33669
pme_slice_final,cell_area_um2,9016.51
pme_slice_final,core_area_um2,41208
pme_slice_final,die_area_um2,42092.1
pme_slice_final,excepted_endpoints,0
pme_slice_final,exceptions,1
pme_slice_final,hold_slack_ns,0.003064
pme_slice_final,period_ns,0.709
pme_slice_final,power_mw,149.453
pme_slice_final,setup_slack_ns,0.009096
pme_slice_final,synth_cells,45724
pme_slice_final,timed_endpoints,55016
pme_slice_final,wire_length_um,677409
pme_top,bench_idle_from_ns,1014.23
pme_top,bench_idle_to_ns,3850.22
pme_top,bench_pair_cycles,44522
pme_top,bench_workload_from_ns,2103.6
pme_top,bench_workload_to_ns,33669
pme_top,cell_area_um2,7342.93
pme_top,core_area_um2,58037.2
pme_top,die_area_um2,419687
pme_top,excepted_endpoints,22096
pme_top,exceptions,12
pme_top,hold_slack_ns,0.00979
pme_top,max_delays_ns,15.709
pme_top,period_ns,0.709
pme_top,power_mw,1196.31
pme_top,setup_slack_ns,0.015927
pme_top,synth_cells,24033
pme_top,timed_endpoints,59865
pme_top,wire_length_um,1.37971e+06
pme_top_1500,bench_idle_from_ns,954.045
pme_top_1500,bench_idle_to_ns,3618.05
pme_top_1500,bench_pair_cycles,44522
pme_top_1500,bench_workload_from_ns,1984.01
pme_top_1500,bench_workload_to_ns,31635
pme_top_1500,cell_area_um2,7235.56
pme_top_1500,core_area_um2,58037.2
pme_top_1500,die_area_um2,419687
pme_top_1500,excepted_endpoints,22044
pme_top_1500,exceptions,12
pme_top_1500,hold_slack_ns,0.003261
pme_top_1500,max_delays_ns,15.666
pme_top_1500,period_ns,0.666
pme_top_1500,power_mw,1246.93
pme_top_1500,setup_slack_ns,0.003984
pme_top_1500,synth_cells,23933
pme_top_1500,timed_endpoints,59787
pme_top_1500,wire_length_um,1.38396e+06
pme_top_final,bench_idle_from_ns,1014.23
pme_top_final,bench_idle_to_ns,3850.22
pme_top_final,bench_pair_cycles,44522
pme_top_final,bench_workload_from_ns,2103.6
pme_top_final,bench_workload_to_ns,33669
pme_top_final,cell_area_um2,7337.69
pme_top_final,core_area_um2,58037.2
pme_top_final,die_area_um2,419687
pme_top_final,excepted_endpoints,22464
pme_top_final,exceptions,12
pme_top_final,hold_slack_ns,0.010086
pme_top_final,max_delays_ns,15.709
pme_top_final,period_ns,0.709
pme_top_final,power_mw,1206.79
pme_top_final,setup_slack_ns,0.016239
pme_top_final,synth_cells,24241
pme_top_final,timed_endpoints,60541
pme_top_final,wire_length_um,1.38537e+06
