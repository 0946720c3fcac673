name,figure,value
ecc_slice,bench_bytes_per_cycle,121.54
ecc_slice,bench_idle_end_ns,14925.2
ecc_slice,bench_idle_start_ns,9925.25
ecc_slice,bench_workload_end_ns,23556.2
ecc_slice,bench_workload_start_ns,19556.2
ecc_slice,cell_area_um2,2175.5
ecc_slice,core_area_um2,18079.5
ecc_slice,die_area_um2,18665
ecc_slice,excepted_endpoints,0
ecc_slice,exceptions,2
ecc_slice,hold_slack_ns,0.013069
ecc_slice,period_ns,1
ecc_slice,power_mw,18.6884
ecc_slice,setup_slack_ns,0.118929
ecc_slice,synth_cells,13329
ecc_slice,timed_endpoints,9192
ecc_slice,wire_length_um,209062
