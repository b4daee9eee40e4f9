# Times in ps, loads in fF.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}

# CLOCKS

if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set clk_reg_period 10000
} else {
    set clk_period 941
    set clk_reg_period 8000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $clk_reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival clk_reg]

# SAMPLES

set sample_inputs [get_ports {smp_data[*] smp_valid smp_pilot}]
set_input_delay {*}$outside -max 420 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

# SYMBOLS

set symbol_outputs [get_ports {sym_data[*] sym_valid sym_pilot}]
set_output_delay {*}$outside -max 380 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# REGISTER PORT

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside_reg -max 4000 $register_inputs
set_input_delay {*}$outside_reg -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside_reg -max 4000 $register_outputs
set_output_delay {*}$outside_reg -min 0 $register_outputs

# SCAN CHAINS
# Chains 0 to 7 shift on clk and chain 8 on clk_reg, with the budgets of the pins beside them.

set_input_delay {*}$outside -max 420 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 380 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside_reg -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside_reg -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asynchronous at the pins and, in func, enter their synchronizers only. One clk period bounds the
# skew between the synchronizers' first stages, and their second stages take the hold risk. In shift the pins are
# held high for the whole test, so they have no hold check in either mode.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}] 941
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# RESET BYPASS
# In func the bypass cells take only the synchronized tree, and case analysis on test_mode cuts the pins' arcs
# through them, so the bound above reaches the synchronizers alone.

if {$sdc_mode eq "shift"} {
    # In shift, test_mode passes both reset pins straight to every register that they reset, and one period of that
    # mode bounds them.
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}] $clk_period
}

# REGISTER PORT CROSSINGS
# The request and acknowledge cross through synchronizers, and the address and data beside them are held stable by the
# handshake. One clk period bounds the skew between bits of a crossing word, and the synchronizers take the hold risk.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] 941
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Same bound for the acknowledge and read data going back.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] 941
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
