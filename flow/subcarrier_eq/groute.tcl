set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_db $build/cts.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/subcarrier_eq/reports.tcl

set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# GLOBAL ROUTE

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
set timing_report $build/groute_timing_before_repair.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report

# REPAIR ON GLOBAL ROUTES
# Setup at SS, and hold at FF with the 6 ps kept for flat timing of the group. Cells that the repair adds or moves
# get their routes again.

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 6
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_repaired.rpt

# RESULTS

estimate_parasitics -global_routing
clock_insertion_report $build/groute_insertion.rpt {slow fast}
cell_mix_report $build/groute_cells.rpt

set timing_report $build/groute_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $build/groute.odb
