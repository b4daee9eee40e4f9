set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set final $build/final
file mkdir $final

read_db $build/route.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
source flow/subcarrier_eq/reports.tcl

# LAYOUT
# The database and DEF are written before extraction, which drops the router's patches.

write_db $build/final.odb
write_def $final/subcarrier_eq.def

# The netlist leaves out fill and taps, which have no logic.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final/subcarrier_eq.v

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/subcarrier_eq.spef
read_spef -corner slow $final/subcarrier_eq.spef
read_spef -corner fast $final/subcarrier_eq.spef

# RESULTS

clock_insertion_report $build/final_insertion.rpt {slow fast}
cell_mix_report $build/final_cells.rpt
corner_slack_report $build/final_slack.rpt {slow fast}

set timing_report $build/final_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_design_area >> $timing_report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
