name,figure,value
eq_group,bench_converge_bpsk_errors,0
eq_group,bench_converge_qpsk_errors,0
eq_group,bench_cycles,34401
eq_group,bench_latency_cycles,11
eq_group,bench_symbols_per_cycle,8
eq_group,bench_workload_end_ns,19366.3
eq_group,bench_workload_start_ns,15546.7
eq_group,cell_area_um2,1414.62
eq_group,core_area_um2,111858
eq_group,die_area_um2,111858
eq_group,excepted_endpoints,1396
eq_group,exceptions,11
eq_group,group_gbaud,8.50159
eq_group,hold_slack_ns,0.014085
eq_group,max_delays_ns,10.941
eq_group,period_ns,0.941
eq_group,power_mw,142.969
eq_group,setup_slack_ns,0.084928
eq_group,synth_cells,4635
eq_group,timed_endpoints,10248
eq_group,wire_length_um,286369
eq_group_eco,bench_converge_bpsk_errors,0
eq_group_eco,bench_converge_qpsk_errors,0
eq_group_eco,bench_cycles,34401
eq_group_eco,bench_latency_cycles,11
eq_group_eco,bench_symbols_per_cycle,8
eq_group_eco,bench_workload_end_ns,19366.3
eq_group_eco,bench_workload_start_ns,15546.7
eq_group_eco,cell_area_um2,1342.64
eq_group_eco,core_area_um2,111858
eq_group_eco,die_area_um2,111858
eq_group_eco,excepted_endpoints,1396
eq_group_eco,exceptions,11
eq_group_eco,group_gbaud,8.50159
eq_group_eco,hold_slack_ns,0.012257
eq_group_eco,max_delays_ns,10.941
eq_group_eco,period_ns,0.941
eq_group_eco,power_mw,143.151
eq_group_eco,setup_slack_ns,0.08205
eq_group_eco,synth_cells,4635
eq_group_eco,timed_endpoints,10248
eq_group_eco,wire_length_um,287537
eq_group_metal,bench_converge_bpsk_errors,0
eq_group_metal,bench_converge_qpsk_errors,0
eq_group_metal,bench_cycles,34401
eq_group_metal,bench_latency_cycles,11
eq_group_metal,bench_symbols_per_cycle,8
eq_group_metal,bench_workload_end_ns,19366.3
eq_group_metal,bench_workload_start_ns,15546.7
eq_group_metal,cell_area_um2,1394.61
eq_group_metal,core_area_um2,111858
eq_group_metal,die_area_um2,111858
eq_group_metal,excepted_endpoints,1396
eq_group_metal,exceptions,11
eq_group_metal,group_gbaud,8.50159
eq_group_metal,hold_slack_ns,0.012256
eq_group_metal,max_delays_ns,10.941
eq_group_metal,period_ns,0.941
eq_group_metal,power_mw,143.332
eq_group_metal,setup_slack_ns,0.082153
eq_group_metal,synth_cells,4635
eq_group_metal,timed_endpoints,10248
eq_group_metal,wire_length_um,287754
eq_group_spare,bench_converge_bpsk_errors,0
eq_group_spare,bench_converge_qpsk_errors,0
eq_group_spare,bench_cycles,34401
eq_group_spare,bench_latency_cycles,11
eq_group_spare,bench_symbols_per_cycle,8
eq_group_spare,bench_workload_end_ns,19366.3
eq_group_spare,bench_workload_start_ns,15546.7
eq_group_spare,cell_area_um2,1394.61
eq_group_spare,core_area_um2,111858
eq_group_spare,die_area_um2,111858
eq_group_spare,excepted_endpoints,1396
eq_group_spare,exceptions,11
eq_group_spare,group_gbaud,8.50159
eq_group_spare,hold_slack_ns,0.012256
eq_group_spare,max_delays_ns,10.941
eq_group_spare,period_ns,0.941
eq_group_spare,power_mw,143.228
eq_group_spare,setup_slack_ns,0.082153
eq_group_spare,synth_cells,4635
eq_group_spare,timed_endpoints,10248
eq_group_spare,wire_length_um,287754
subcarrier_eq,bench_converge_bpsk_errors,0
subcarrier_eq,bench_converge_qpsk_errors,0
subcarrier_eq,bench_cycles,34401
subcarrier_eq,bench_latency_cycles,11
subcarrier_eq,bench_symbols_per_cycle,8
subcarrier_eq,bench_workload_end_ns,19366.3
subcarrier_eq,bench_workload_start_ns,15546.7
subcarrier_eq,cell_area_um2,5074.47
subcarrier_eq,core_area_um2,10197
subcarrier_eq,die_area_um2,10637.9
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,4
subcarrier_eq,hold_slack_ns,0.006979
subcarrier_eq,period_ns,0.941
subcarrier_eq,power_mw,16.7607
subcarrier_eq,setup_slack_ns,0.020566
subcarrier_eq,synth_cells,33611
subcarrier_eq,timed_endpoints,24144
subcarrier_eq,wire_length_um,163021
subcarrier_eq_eco,bench_converge_bpsk_errors,0
subcarrier_eq_eco,bench_converge_qpsk_errors,0
subcarrier_eq_eco,bench_cycles,34401
subcarrier_eq_eco,bench_latency_cycles,11
subcarrier_eq_eco,bench_symbols_per_cycle,8
subcarrier_eq_eco,bench_workload_end_ns,19366.3
subcarrier_eq_eco,bench_workload_start_ns,15546.7
subcarrier_eq_eco,cell_area_um2,5101.69
subcarrier_eq_eco,core_area_um2,10197
subcarrier_eq_eco,die_area_um2,10637.9
subcarrier_eq_eco,excepted_endpoints,0
subcarrier_eq_eco,exceptions,4
subcarrier_eq_eco,hold_slack_ns,0.006869
subcarrier_eq_eco,period_ns,0.941
subcarrier_eq_eco,power_mw,16.7932
subcarrier_eq_eco,setup_slack_ns,0.023058
subcarrier_eq_eco,synth_cells,34471
subcarrier_eq_eco,timed_endpoints,24140
subcarrier_eq_eco,wire_length_um,165204
subcarrier_eq_metal,bench_converge_bpsk_errors,0
subcarrier_eq_metal,bench_converge_qpsk_errors,0
subcarrier_eq_metal,bench_cycles,34401
subcarrier_eq_metal,bench_latency_cycles,11
subcarrier_eq_metal,bench_symbols_per_cycle,8
subcarrier_eq_metal,bench_workload_end_ns,19366.3
subcarrier_eq_metal,bench_workload_start_ns,15546.7
subcarrier_eq_metal,cell_area_um2,5140.5
subcarrier_eq_metal,core_area_um2,10197
subcarrier_eq_metal,die_area_um2,10637.9
subcarrier_eq_metal,excepted_endpoints,0
subcarrier_eq_metal,exceptions,4
subcarrier_eq_metal,hold_slack_ns,0.006869
subcarrier_eq_metal,period_ns,0.941
subcarrier_eq_metal,power_mw,16.8158
subcarrier_eq_metal,setup_slack_ns,0.023058
subcarrier_eq_metal,synth_cells,34215
subcarrier_eq_metal,timed_endpoints,24144
subcarrier_eq_metal,wire_length_um,165539
subcarrier_eq_spare,bench_converge_bpsk_errors,0
subcarrier_eq_spare,bench_converge_qpsk_errors,0
subcarrier_eq_spare,bench_cycles,34401
subcarrier_eq_spare,bench_latency_cycles,11
subcarrier_eq_spare,bench_symbols_per_cycle,8
subcarrier_eq_spare,bench_workload_end_ns,19366.3
subcarrier_eq_spare,bench_workload_start_ns,15546.7
subcarrier_eq_spare,cell_area_um2,5140.5
subcarrier_eq_spare,core_area_um2,10197
subcarrier_eq_spare,die_area_um2,10637.9
subcarrier_eq_spare,excepted_endpoints,0
subcarrier_eq_spare,exceptions,4
subcarrier_eq_spare,hold_slack_ns,0.006869
subcarrier_eq_spare,period_ns,0.941
subcarrier_eq_spare,power_mw,16.8028
subcarrier_eq_spare,setup_slack_ns,0.023058
subcarrier_eq_spare,synth_cells,34471
subcarrier_eq_spare,timed_endpoints,24140
subcarrier_eq_spare,wire_length_um,165435
