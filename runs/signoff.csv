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
