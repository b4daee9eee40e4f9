set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_BLOCK_VIEWS)

read_db $build/pdn.odb
source flow/libraries.tcl
read_liberty $views/subcarrier_eq_SS.lib
read_sdc $build/synth/eq_group.sdc
source $platform/setRC.tcl

# Repairs keep to scan flops with a twin of the same kind, and make no clock gates of their own.
set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set west [[$block findInst u_sc0] getBBox]
set north [[$block findInst u_sc4] getBBox]
set halo 1.08
set end [expr {[ord::dbu_to_microns [$west xMin]] - $halo}]
set spine_bottom [expr {[ord::dbu_to_microns [$west yMax]] + $halo}]
set spine_top [expr {[ord::dbu_to_microns [$north yMin]] - $halo}]

# REGIONS
# The sample port registers stay in the west column and the symbol port registers in the east column, within 20 um
# of the spine, beside their pins. Detailed placement keeps all other cells out of a region, so the spine has none:
# the fan-out and gather stages find their places there by their nets to the partitions' pins.

proc place_in_region {block name box patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}

set ports_bottom [expr {$spine_bottom - 20.0}]
set ports_top [expr {$spine_top + 20.0}]
place_in_region $block west_ports [list 0 $ports_bottom $end $ports_top] \
    {port_smp_data* port_smp_valid* port_smp_pilot*}
place_in_region $block east_ports [list [expr {$die_width - $end}] $ports_bottom $die_width $ports_top] \
    {sym_data* sym_valid* sym_pilot*}

# GLOBAL PLACEMENT

global_placement -timing_driven -density 0.6

# SCAN CHAINS
# Chains 0 to 7 run through the partitions' chains and end in top segments; chain 8 holds the clk_reg flops.
# No chain ends on a synchronizer's first stage.

set scan_chain_clocks {clk clk clk clk clk clk clk clk clk_reg}
set scan_exclude {u_reset.u_*_sync.* *_sync.first$*}
set scan_block_chain_files [dict create subcarrier_eq $::env(FLOW_BLOCK_CHAINS)]
set scan_chain_file $build/scan_chains.txt
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
# The top's nets run up to 500 um and its buses fan out to all eight partitions, so they are buffered here before
# timing is read.

estimate_parasitics -placement
# The router's own settings for repair (no crosstalk cures, which no limit asks for).
source $::env(FLOW_REPAIR_HOOK)
repair_design
detailed_placement
check_placement

# TIMING AT PLACEMENT
# SS with the constraints' 5% derates and 30 ps setup uncertainty, on placement wires and ideal clocks.

estimate_parasitics -placement
report_wns -digits 1 > $build/place_timing.rpt
report_tns -digits 1 >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/place_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/place_timing.rpt

# CELLS

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $build/place.rpt w]
puts $report "top_cells $cells"
puts $report [format "top_cell_area_um2 %.1f" $cell_area]
close $report

write_db $build/place.odb
write_def $build/place.def
