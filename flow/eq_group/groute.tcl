set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set constraints $build/synth/eq_group.sdc

read_db $build/cts.odb
source flow/eq_group/corners.tcl
set ::clock_tree_built 1
read_sdc $constraints
# Test pins free, as in the tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals on M2 to M7, clocks on M4 to M7. M8 and M9 carry the supply alone.

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
set timing_report $build/groute_timing_before_repair.rpt
report_worst_slack -max -digits 1 > $timing_report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $timing_report

# SPINE LOAD
# Nets that cross each of three north-south cuts through the spine, between its rows of partitions, against the
# tracks that M4 and M6 give there. A net counts where its pins lie on both sides of the cut, all within 25 um of the
# spine, which takes in the port registers of the end columns.

set south_edge [[[$block findInst u_sc0] getBBox] yMax]
set north_edge [[[$block findInst u_sc4] getBBox] yMin]
set spine_height [ord::dbu_to_microns [expr {$north_edge - $south_edge}]]
set die_width [[$block getDieArea] dx]
set band [ord::microns_to_dbu 25.0]
set spine_report [open $build/groute_spine.rpt w]
puts $spine_report [format "spine_um %.2f m4_tracks %d m6_tracks %d" $spine_height \
    [expr {int($spine_height / 0.048)}] [expr {int($spine_height / 0.064)}]]
foreach share {0.25 0.5 0.75} {
    set cut [expr {int($share * $die_width)}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set west 0
        set east 0
        set inside 1
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[$box yMax] < $south_edge - $band || [$box yMin] > $north_edge + $band} {
                set inside 0
                break
            }
            if {[$box xCenter] < $cut} {
                set west 1
            } else {
                set east 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[[$bterm getBBox] xCenter] < $cut} {
                set west 1
            } else {
                set east 1
            }
        }
        if {$inside && $west && $east} {
            incr crossing
        }
    }
    puts $spine_report [format "cut_x_um %.1f nets %d" [ord::dbu_to_microns $cut] $crossing]
}
close $spine_report

# REPAIR ON GLOBAL ROUTES
# Setup at SS, hold at SS and FF. Hold keeps 20 ps in hand: extraction took up to 15 ps off the estimate in the
# register port's clk_reg paths. Cells that the repair adds or moves get their routes again.

global_route -start_incremental

# The router's own settings for repair, as at placement: no crosstalk cures on nets into and over the partitions and
# on long nets, which no limit asks for and which took 6,941 buffers here.
source $::env(FLOW_REPAIR_HOOK)

# PORT BUFFERS
# Every port that meets logic gets a buffer at its pin, as sign-off asks of every port that switches. The tree stage
# buffers the inputs, but its repair can put gates back on their nets, and the symbol outputs leave their registers
# through inverters. Those port nets then stay as they are, so that no repair below takes these buffers out again. A
# port that meets only registers stays open to repair: reg_wdata[26] went straight into its register, whose clock
# leaf came 9 ps after the leaf of the budget's reference register, and with its net held the hold repair could not
# add the delay that it needed.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk clk_reg}} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name port_buffer -net_name port_buffer
        incr port_buffers
        set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
}
puts "port buffers: $port_buffers"

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_repaired.rpt

# RESULTS

estimate_parasitics -global_routing
set timing_report $build/groute_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $build/groute.odb
