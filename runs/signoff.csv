name,figure,value
subcarrier_eq,bench_converge_bpsk_errors,0
subcarrier_eq,bench_converge_qpsk_errors,0
subcarrier_eq,bench_cycles,32233
subcarrier_eq,bench_latency_cycles,11
subcarrier_eq,bench_symbols_per_cycle,8
subcarrier_eq,bench_workload_end_ns,18342.4
subcarrier_eq,bench_workload_start_ns,14522.9
subcarrier_eq,cell_area_um2,5086.79
subcarrier_eq,core_area_um2,10197
subcarrier_eq,die_area_um2,10637.9
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,4
subcarrier_eq,hold_slack_ns,0.006847
subcarrier_eq,period_ns,0.941
subcarrier_eq,power_mw,15.5501
subcarrier_eq,setup_slack_ns,0.034897
subcarrier_eq,synth_cells,34424
subcarrier_eq,timed_endpoints,24084
subcarrier_eq,wire_length_um,163286
