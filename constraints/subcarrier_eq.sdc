# Times in ps, loads in fF.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}

# CLOCK

if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 941
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit gives the SRAM macros a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]

# TEST MODE

if {$sdc_mode eq "shift"} {
    # Scan shift: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode holds the test pins low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Samples, symbols, the reset and the scan chains have their other end beside the partition, a top register in the
# spine or the next partition across the channel. The register and BIST buses are broadcast along the spine from one
# register, and their responses go back to one, so they get the time of half the group's width.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_late 170
set input_early -10
set output_late 90
set output_early -15
set bus_input_late 400
set bus_output_late 320

# SAMPLES

set sample_inputs [get_ports {smp_data[*] smp_valid smp_pilot}]
set_input_delay {*}$outside -max $input_late $sample_inputs
set_input_delay {*}$outside -min $input_early $sample_inputs

# SYMBOLS

set symbol_outputs [get_ports {sym_data[*] sym_valid sym_pilot}]
set_output_delay {*}$outside -max $output_late $symbol_outputs
set_output_delay {*}$outside -min $output_early $symbol_outputs

# REGISTER BUS

set register_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $bus_input_late $register_inputs
set_input_delay {*}$outside -min $input_early $register_inputs

set register_outputs [get_ports {cfg_ready cfg_rdata[*]}]
set_output_delay {*}$outside -max $bus_output_late $register_outputs
set_output_delay {*}$outside -min $output_early $register_outputs

# MEMORY BIST

set bist_inputs [get_ports {bist_run bist_write bist_read bist_addr[*] bist_data bist_clear bist_last}]
set_input_delay {*}$outside -max $bus_input_late $bist_inputs
set_input_delay {*}$outside -min $input_early $bist_inputs

set bist_outputs [get_ports {bist_fail[*] bist_done}]
set_output_delay {*}$outside -max $bus_output_late $bist_outputs
set_output_delay {*}$outside -min $output_early $bist_outputs

# RESET
# The reset comes from the last stage of the top's reset pipeline, so it is timed like data.

set_input_delay {*}$outside -max $input_late [get_ports rst_n]
set_input_delay {*}$outside -min $input_early [get_ports rst_n]

# SCAN CHAINS

set_input_delay {*}$outside -max $input_late [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_early [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_late [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {scan_out[*]}]
