set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_db $build/place.odb
source flow/subcarrier_eq/corners.tcl
read_sdc $build/synth/subcarrier_eq.sdc
source $platform/setRC.tcl
source flow/subcarrier_eq/reports.tcl

# The platform prices clock wires at 51 ohm/um, but the tree routes on M4 to M6. M5 has 19.
set_wire_rc -clock -layer M5

# Repairs keep to scan flops with a twin of the same kind, and make no clock gates of their own.
set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

set block [ord::get_db_block]

# PORT BUFFERS
# An input that reaches gates and not only flops or buffers gets a buffer beside its pin, so that the port drives one
# known load. The others already have a flop or a buffer behind them.

set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            set gates 1
        }
    }
    if {!$gates} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $pin_x [expr {$core_top - 1.0}]] \
        -buffer_name port_buffer_$name -net_name port_$name
    puts "port buffer on [$bterm getName]"
}

# TEST ENABLE
# The clock gates' test enable is constant in both modes, so the repairs leave its net alone, while sign-off still
# holds it to the 320 ps slew limit. One gate drove all the enables across the core at 426 ps. Each group of at most
# eight enables now gets a buffer in its middle, and a strong buffer beside the driver feeds the groups.

proc split_by_place {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_by_place [lrange $sorted $half end] $limit]
}

set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [lsearch $enable_nets $net] < 0} {
            lappend enable_nets $net
        }
    }
}
foreach net $enable_nets {
    set enables {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set box [$iterm getBBox]
            lappend enables [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                                  [[$iterm getInst] getName]/SE]
        }
    }
    if {[llength $enables] <= 8} {
        continue
    }
    set groups [split_by_place $enables 8]
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [lmap pin $group {lindex $pin 2}]] \
            -location [list $x $y] -buffer_name test_enable_buffer -net_name test_enable
    }
    set origin [[[$net getFirstOutput] getInst] getLocation]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
        -location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]] \
        -buffer_name test_enable_root -net_name test_enable_root
    puts "test enable [$net getName]: [llength $enables] clock gates in [llength $groups] groups"
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the three SRAMs a branch of their own and clock them well before the flops. Their
# clock pins leave the clock net here and join the register tree once it is built.

set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
# SLVT buffers of 12 and more drive the long M5 wires with sharp edges and keep the insertion near the 200 ps of
# the partition's budget. The tree's skew is bounded, so that it does not trade skew for slack.

set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 24 \
    {*}$::env(CTS_OPTIONS)

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf buffer of its own, beside the leaf driver nearest to it and fed from the same net,
# so it arrives with the flops around it. A clock pin is 25 fF, as much as 40 flops: hung on a leaf with its flops it
# had slowed that leaf by 27 ps.

set leaf_drivers {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[lsearch $clock_buffers [[$inst getMaster] getName]] >= 0} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers > 0 && $driver ne "NULL"} {
            lappend leaf_drivers [$driver getInst]
        }
    }
    set nets $next
}
if {[llength $leaf_drivers] == 0} {
    error "no leaf of the clock tree found"
}

foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best_distance 0
    foreach driver $leaf_drivers {
        set driver_box [$driver getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) +
                            abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $driver
            set best_distance $distance
        }
    }
    set feed_net [[$nearest findITerm A] getNet]
    $iterm connect $feed_net
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set location [$nearest getLocation]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name sram_clock_leaf -net_name sram_clock
    puts [format "%s on a leaf of its own beside %s, %.1f um away" $pin_name [$nearest getName] \
        [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival at the registers, which the constraints can find only once
# the tree is built.

set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

clock_insertion_report $build/cts_insertion_before_repair.rpt {slow fast}

# REPAIR
# Setup at SS and hold at FF. Hold gets 6 ps beyond the constraints' own 10 ps, because hold inside a block reads
# 4 to 6 ps worse in flat timing of the group than in the block alone.

repair_design
repair_timing -setup -hold -hold_margin 6
detailed_placement
check_placement

# RESULTS

estimate_parasitics -placement
clock_insertion_report $build/cts_insertion.rpt {slow fast}
cell_mix_report $build/cts_cells.rpt

set timing_report $build/cts_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_design_area >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report

write_db $build/cts.odb
