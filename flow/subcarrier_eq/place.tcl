set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_db $build/pdn.odb
source flow/libraries.tcl
read_sdc $build/synth/subcarrier_eq.sdc
source $platform/setRC.tcl

# Repairs keep to scan flops with a twin of the same kind, and make no clock gates of their own.
set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# GLOBAL PLACEMENT
# The target density is 8 points over the floorplan's 54%, which spreads the cells over the whole core and leaves
# room in every bin for the repair buffers and the clock tree.

global_placement -timing_driven -density 0.62

# SCAN CHAINS
# Four chains of equal length, stitched by location.

set scan_chain_clocks {clk clk clk clk}
set scan_chain_file $build/scan_chains.txt
source flow/scan_stitch.tcl

# LEGAL PLACES
# Repair buffers from the timing-driven passes and the scan output buffers go into the rows, off the macro halos.

detailed_placement

# TIMING AT PLACEMENT
# SS with the constraints' 5% derates and 30 ps setup uncertainty, on placement wires and ideal clocks.

estimate_parasitics -placement
set timing_report $build/place_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $timing_report

# CHECKS
# The stage fails on an endpoint without a constraint, an illegal placement or a supply net in pieces.

if {![check_setup -unconstrained_endpoints -no_clock -loops]} {
    error "endpoints without constraints"
}
check_placement
foreach supply {VDD VSS} {
    if {![check_power_grid -net $supply]} {
        error "$supply is not one connected grid"
    }
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
