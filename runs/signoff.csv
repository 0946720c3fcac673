name,figure,value
ecc_slice,bench_bytes_per_cycle,121.54
ecc_slice,bench_idle_end_ns,14925.2
ecc_slice,bench_idle_start_ns,9925.25
ecc_slice,bench_workload_end_ns,23556.2
ecc_slice,bench_workload_start_ns,19556.2
ecc_slice,cell_area_um2,2199.96
ecc_slice,core_area_um2,17632.1
ecc_slice,die_area_um2,18210.4
ecc_slice,excepted_endpoints,0
ecc_slice,exceptions,2
ecc_slice,hold_slack_ns,0.012352
ecc_slice,period_ns,1
ecc_slice,power_mw,18.6815
ecc_slice,setup_slack_ns,0.077005
ecc_slice,synth_cells,13329
ecc_slice,timed_endpoints,9192
ecc_slice,wire_length_um,204790
horsefly_ecc,bench_bytes_per_cycle,121.54
horsefly_ecc,bench_idle_end_ns,14925.2
horsefly_ecc,bench_idle_start_ns,9925.25
horsefly_ecc,bench_workload_end_ns,23556.2
horsefly_ecc,bench_workload_start_ns,19556.2
horsefly_ecc,cell_area_um2,9766.34
horsefly_ecc,core_area_um2,186171
horsefly_ecc,die_area_um2,188154
horsefly_ecc,excepted_endpoints,328
horsefly_ecc,exceptions,18
horsefly_ecc,hold_slack_ns,0.005453
horsefly_ecc,max_delays_ns,11
horsefly_ecc,period_ns,1
horsefly_ecc,power_mw,159.704
horsefly_ecc,setup_slack_ns,0.008083
horsefly_ecc,synth_cells,27000
horsefly_ecc,timed_endpoints,63016
horsefly_ecc,wire_length_um,972448
