set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set constraints $build/synth/eq_group.sdc

read_db $build/groute.odb
source flow/eq_group/corners.tcl
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl

# DETAILED ROUTE
# Routing alone takes more threads than the other steps. The count is fixed, so that a rerun routes alike.

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# FILL
# Plain fillers of all three Vt close every row, each gap with the Vt of its neighbours, and the taps stay. Decap
# cells carry M1 shapes that could touch the routed pin wires, so they stay out.

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_antennas -report_file $build/route_antennas.rpt

# The database and the DEF are written before extraction, which drops the router's patches.
file mkdir $build/final
write_db $build/route.odb
write_def $build/final/eq_group.def

# TIMING ON EXTRACTED WIRES

# The extraction is read back for both corners, since timing uses no wires without it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner SS $build/route.spef
read_spef -corner FF $build/route.spef
set timing_report $build/route_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
