set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_BLOCK_VIEWS)
set constraints $build/synth/eq_group.sdc

read_db $build/place.odb
source flow/eq_group/corners.tcl
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

set db [ord::get_db]
set block [ord::get_db_block]

source flow/eq_group/clock_report.tcl

# PORT BUFFERS
# An input that meets logic, and not only registers, gets a buffer at its pin, as sign-off asks of every port that
# switches. The clock ports get their trees below.

set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk clk_reg}} {
        continue
    }
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match BUF* [$master getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set box [$bterm getBBox]
        insert_buffer -buffer_cell [$port_buffer getName] -net [get_nets [$net getName]] \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "port buffer: [$bterm getName]"
    }
}

# TREE GEOMETRY
# The trunk runs from the clock pin north in the west column to the middle of the spine, then east to the middle of
# the four partition clock pins. A two-level H-tree along the spine's middle line reaches a tap below each column, and
# each tap drives the clock pins of its north and south partitions. The partitions of one column share x, and the
# north row is mirrored about x only, so every partition's clock pin lies the same distance from its tap.

set partition [$db findMaster subcarrier_eq]
set pin_offset [ord::dbu_to_microns [[[$partition findMTerm clk] getBBox] xCenter]]
set south_edge [ord::dbu_to_microns [[[$block findInst u_sc0] getBBox] yMax]]
set north_edge [ord::dbu_to_microns [[[$block findInst u_sc4] getBBox] yMin]]
set spine_middle [expr {0.5 * ($south_edge + $north_edge)}]

set columns {}
for {set column 0} {$column < 4} {incr column} {
    set south_x [[[$block findInst u_sc$column] getBBox] xMin]
    if {[[[$block findInst u_sc[expr {$column + 4}]] getBBox] xMin] != $south_x} {
        error "the partitions of column $column do not share x"
    }
    lappend columns [expr {[ord::dbu_to_microns $south_x] + $pin_offset}]
}
set pairs [list [expr {0.5 * ([lindex $columns 0] + [lindex $columns 1])}] \
    [expr {0.5 * ([lindex $columns 2] + [lindex $columns 3])}]]
set center [expr {0.5 * ([lindex $pairs 0] + [lindex $pairs 1])}]

set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set port_y [ord::dbu_to_microns [$port_box yCenter]]

# Repeaters stand at most 100 um apart. Each tap's drivers sit 1.35 um (five rows) north and south of the middle
# line, so both wires to the partition pins have the same length.
set span 100.0
set driver_offset 1.35
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_cell BUFx2_ASAP7_75t_L

# The partition's clk pin carries its whole clock net until the partition has its own tree (2.5 pF at placement),
# and a single buffer at its pin once it has. The tap drivers are sized for it.
set pin_load [get_property [get_property [get_pins u_sc0/clk] liberty_port] capacitance]
if {$pin_load > 100.0} {
    set driver_cell [$db findMaster BUFx24_ASAP7_75t_L]
} else {
    set driver_cell [$db findMaster BUFx12f_ASAP7_75t_L]
}

# TREE CELLS
# Each clock buffer drives a new net named after it.

set trunk_cells {}
set trunk_nets {clk}

proc clock_buffer {name master input x y} {
    global block trunk_cells
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set half_width [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - $half_width}] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $output
}

# SINKS
# Every top register of clk goes to the tap of the nearest column. The partition pins come off the port net too.

set clock_net [$block findNet clk]
set registers {0 {} 1 {} 2 {} 3 {}}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $iterm
    } else {
        set x [ord::dbu_to_microns [[$inst getBBox] xCenter]]
        set nearest 0
        for {set column 1} {$column < 4} {incr column} {
            if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
                set nearest $column
            }
        }
        dict lappend registers $nearest $iterm
    }
    $iterm disconnect
}
if {[llength $partition_pins] != 8} {
    error "clk reaches [llength $partition_pins] partition pins, not 8"
}

# TRUNK
# The root stands at the pin, and repeaters at equal steps along the trunk, the last one at the middle of the H-tree.

set start_y [expr {$port_y + 1.0}]
set north_length [expr {$spine_middle - $start_y}]
set trunk_length [expr {$north_length + $center - $port_x}]
set steps [expr {int(ceil($trunk_length / $span))}]
set net $clock_net
for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$step * $trunk_length / $steps}]
    if {$along <= $north_length} {
        set point [list $port_x [expr {$start_y + $along}]]
    } else {
        set point [list [expr {$port_x + $along - $north_length}] $spine_middle]
    }
    set net [clock_buffer clock_trunk_$step $trunk_cell $net {*}$point]
    lappend trunk_nets [$net getName]
}
set level_one $net

# H-TREE
# Level one runs from the middle to the middle of each pair of columns, level two on to each column. Both arms of a
# level share one net and the same repeater steps.

set taps {}
foreach side {0 1} {
    set pair_x [lindex $pairs $side]
    set length [expr {abs($pair_x - $center)}]
    set steps [expr {int(ceil($length / $span))}]
    set net $level_one
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$center + ($pair_x - $center) * $step / $steps}]
        set net [clock_buffer clock_level_one_${side}_$step $trunk_cell $net $x $spine_middle]
        lappend trunk_nets [$net getName]
    }
    set level_two $net
    foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set column_x [lindex $columns $column]
        set length [expr {abs($column_x - $pair_x)}]
        set steps [expr {int(ceil($length / $span))}]
        set net $level_two
        for {set step 1} {$step < $steps} {incr step} {
            set x [expr {$pair_x + ($column_x - $pair_x) * $step / $steps}]
            set net [clock_buffer clock_level_two_${column}_$step $trunk_cell $net $x $spine_middle]
            lappend trunk_nets [$net getName]
        }
        dict set taps $column $net
    }
}

# TAPS
# Each tap drives its north and south partition pins through one driver each, and the top registers near it through
# a branch buffer, below which the tree builder makes their tree.

set register_nets {}
set drivers {}
set driver_nets {}
dict for {column tap} $taps {
    set x [lindex $columns $column]
    foreach iterm $partition_pins {
        set inst [$iterm getInst]
        if {[[$inst getBBox] xMin] != [[[$block findInst u_sc$column] getBBox] xMin]} {
            continue
        }
        set name [$inst getName]
        if {[ord::dbu_to_microns [[$inst getBBox] yMin]] > $spine_middle} {
            set y [expr {$spine_middle + $driver_offset}]
        } else {
            set y [expr {$spine_middle - $driver_offset}]
        }
        set net [clock_buffer clock_partition_[string range $name 4 end] $driver_cell $tap $x $y]
        $iterm connect $net
        lappend trunk_nets [$net getName]
        lappend driver_nets [$net getName]
        lappend drivers clock_partition_[string range $name 4 end]
    }
    set net [clock_buffer clock_registers_$column $trunk_cell $tap $x $spine_middle]
    foreach iterm [dict get $registers $column] {
        $iterm connect $net
    }
    lappend register_nets [$net getName]
}

# The trunk's nets take double spacing and the next width that the kit's width tables allow (five times the least,
# since twice is not in them). The short nets into the partitions' narrow clock pins keep the plain rule.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing *2
foreach name $trunk_nets {
    if {$name ni $driver_nets} {
        assign_ndr -ndr clock_trunk -net $name
    }
}

detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# REGISTER TREES
# The tree builder works below the register branches and on clk_reg alone, and leaves the trunk as it is.

clock_tree_synthesis -clk_nets [concat $register_nets clk_reg]
detailed_placement
estimate_parasitics -placement

# BALANCE
# The top registers are to arrive with the partitions' registers, at the partition pin plus the partition's own
# latency. A tap whose registers come early gets delay buffers ahead of its branch buffer. Where the registers come
# late, every partition driver gets the same delay buffers, so the partitions stay balanced with each other.
# A delay buffer is 18 to 25 ps at SS, more than the 8 ps step, so one that leaves its tap further off than before
# is taken out again and the tap is settled.

proc undo_register_delay {column} {
    global block
    set branch [[$block findInst clock_registers_$column] findITerm A]
    set delay_net [$branch getNet]
    set delay_inst [[$delay_net getFirstOutput] getInst]
    set upstream [[$delay_inst findITerm A] getNet]
    $branch disconnect
    $branch connect $upstream
    set name [$delay_inst getName]
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $delay_net
    return $name
}

set step_limit 8.0
set added_before_drivers 0
set delay_cells {}
set settled {}
for {set round 0} {$round < 40} {incr round} {
    set target [partition_target SS]
    set gaps {}
    foreach column {0 1 2 3} {
        dict set gaps $column [expr {$target - [tap_arrival $column SS]}]
    }
    set changed 0
    if {[mean [dict values $gaps]] < -$step_limit} {
        foreach driver $drivers {
            set box [[$block findInst $driver] getBBox]
            lappend delay_cells [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $driver/A] \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name clock_partition_delay -net_name clock_partition_delay]]
        }
        incr added_before_drivers
        set changed 1
    } else {
        set trials {}
        dict for {column gap} $gaps {
            if {$gap > $step_limit && $column ni $settled} {
                set x [lindex $columns $column]
                lappend delay_cells [get_full_name [insert_buffer -buffer_cell $delay_cell \
                    -load_pins [get_pins clock_registers_$column/A] -location [list $x $spine_middle] \
                    -buffer_name clock_register_delay_$column -net_name clock_register_delay_$column]]
                dict set trials $column $gap
                set changed 1
            }
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    if {[info exists trials]} {
        set target [partition_target SS]
        set undone 0
        dict for {column gap} $trials {
            if {abs($target - [tap_arrival $column SS]) > $gap} {
                set name [undo_register_delay $column]
                set delay_cells [lsearch -all -inline -not -exact $delay_cells $name]
                lappend settled $column
                puts "balance: tap $column settled $gap ps early, one more delay buffer would overshoot"
                incr undone
            }
        }
        if {$undone > 0} {
            estimate_parasitics -placement
        }
        unset trials
    }
}
puts "balance: $round rounds, [llength $delay_cells] delay buffers, $added_before_drivers ahead of each partition driver"

# Repairs leave the trunk, the taps and the delay buffers as they are.
foreach cell [concat $delay_cells [lmap inst $trunk_cells {$inst getName}]] {
    [$block findInst [get_full_name [get_cells $cell]]] setPlacementStatus FIRM
    set_dont_touch [get_cells $cell]
}
set_dont_touch [get_nets $trunk_nets]

# REPAIR
# The port budgets now count from the tree's mean arrival, so the constraints are read again before repair.

set ::clock_tree_built 1
read_sdc $constraints
# The flow leaves the test pins free, so that repairs buffer scan_en for slew and see the shift paths too. Sign-off
# holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source $::env(FLOW_REPAIR_HOOK)
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

# CLOCK REPORT

estimate_parasitics -placement
write_clock_report $build/cts_clock.rpt
set report [open $build/cts_clock.rpt a]
puts $report "tap_delay_buffers_before_partitions $added_before_drivers"
foreach column {0 1 2 3} {
    set firsts {}
    set lasts {}
    foreach pin [tap_registers $column] {
        lassign [clock_arrival $pin SS] early late
        lappend firsts $early
        lappend lasts $late
    }
    puts $report [format "tap %d registers %d early_ps %.1f late_ps %.1f mean_late_ps %.1f" $column [llength $lasts] \
        [tcl::mathfunc::min {*}$firsts] [tcl::mathfunc::max {*}$lasts] [mean $lasts]]
}
close $report
report_clock_latency -digits 1 >> $build/cts_clock.rpt
report_clock_skew -digits 1 >> $build/cts_clock.rpt

# TIMING AFTER THE TREE

report_worst_slack -max -digits 1 > $build/cts_timing.rpt
report_wns -digits 1 >> $build/cts_timing.rpt
report_tns -digits 1 >> $build/cts_timing.rpt
report_worst_slack -min -digits 1 >> $build/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $build/cts_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/cts_timing.rpt

write_db $build/cts.odb
write_def $build/cts.def
