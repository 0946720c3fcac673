name,figure,value
ecc_slice,bench_bytes_per_cycle,121.54
ecc_slice,bench_idle_end_ns,14925.2
ecc_slice,bench_idle_start_ns,9925.25
ecc_slice,bench_workload_end_ns,23556.2
ecc_slice,bench_workload_start_ns,19556.2
ecc_slice,cell_area_um2,2220.99
ecc_slice,core_area_um2,17632.1
ecc_slice,die_area_um2,18210.4
ecc_slice,excepted_endpoints,0
ecc_slice,exceptions,2
ecc_slice,hold_slack_ns,0.00844
ecc_slice,period_ns,1
ecc_slice,power_mw,18.6892
ecc_slice,setup_slack_ns,0.095312
ecc_slice,synth_cells,13329
ecc_slice,timed_endpoints,9210
ecc_slice,wire_length_um,204422
ecc_slice-eco,bench_bytes_per_cycle,122.07
ecc_slice-eco,bench_idle_end_ns,14955.2
ecc_slice-eco,bench_idle_start_ns,9955.25
ecc_slice-eco,bench_workload_end_ns,23123.2
ecc_slice-eco,bench_workload_start_ns,19123.2
ecc_slice-eco,cell_area_um2,2220.99
ecc_slice-eco,core_area_um2,17632.1
ecc_slice-eco,die_area_um2,18210.4
ecc_slice-eco,eco_cells,0
ecc_slice-eco,excepted_endpoints,0
ecc_slice-eco,exceptions,2
ecc_slice-eco,hold_slack_ns,0.008437
ecc_slice-eco,period_ns,1
ecc_slice-eco,power_mw,18.7911
ecc_slice-eco,setup_slack_ns,0.095873
ecc_slice-eco,synth_cells,13392
ecc_slice-eco,timed_endpoints,9210
ecc_slice-eco,wire_length_um,204441
horsefly_ecc,bench_bytes_per_cycle,121.54
horsefly_ecc,bench_idle_end_ns,14925.2
horsefly_ecc,bench_idle_start_ns,9925.25
horsefly_ecc,bench_workload_end_ns,23556.2
horsefly_ecc,bench_workload_start_ns,19556.2
horsefly_ecc,cell_area_um2,8285.77
horsefly_ecc,core_area_um2,186171
horsefly_ecc,die_area_um2,188154
horsefly_ecc,excepted_endpoints,328
horsefly_ecc,exceptions,18
horsefly_ecc,hold_slack_ns,0.003296
horsefly_ecc,max_delays_ns,11
horsefly_ecc,period_ns,1
horsefly_ecc,power_mw,159.255
horsefly_ecc,setup_slack_ns,0.009922
horsefly_ecc,synth_cells,26978
horsefly_ecc,timed_endpoints,63082
horsefly_ecc,wire_length_um,884496
horsefly_ecc-eco,bench_bytes_per_cycle,122.07
horsefly_ecc-eco,bench_idle_end_ns,14955.2
horsefly_ecc-eco,bench_idle_start_ns,9955.25
horsefly_ecc-eco,bench_workload_end_ns,23123.2
horsefly_ecc-eco,bench_workload_start_ns,19123.2
horsefly_ecc-eco,cell_area_um2,8285.77
horsefly_ecc-eco,core_area_um2,186171
horsefly_ecc-eco,die_area_um2,188154
horsefly_ecc-eco,excepted_endpoints,328
horsefly_ecc-eco,exceptions,18
horsefly_ecc-eco,hold_slack_ns,0.003296
horsefly_ecc-eco,max_delays_ns,11
horsefly_ecc-eco,period_ns,1
horsefly_ecc-eco,power_mw,160.157
horsefly_ecc-eco,setup_slack_ns,0.009922
horsefly_ecc-eco,synth_cells,26978
horsefly_ecc-eco,timed_endpoints,63082
horsefly_ecc-eco,wire_length_um,884496
