set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set start $::env(ECO_START)

read_db $start/final.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/subcarrier_eq/reports.tcl
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# START STATE
# Connections of every signal net and the placement status of every cell, to find the touched nets and to lock and
# release the unchanged cells.

set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
    }
}
# Names in the database keep the netlist's escaped brackets; the plan's names and keys have none.
proc register_key {name} {
    lindex [split [string map {\\[ [ \\] ]} $name] "\$"] 0
}

proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

set kept_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_insts [$inst getName]
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
    }
}

set register_of_key {}
foreach inst [$block getInsts] {
    dict set register_of_key [register_key [$inst getName]] $inst
}

remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each new flop is the scan twin of the flop that synthesis chose, as the frozen floorplan stage swapped them.

set new_cells {}
set net_of {}
foreach entry $eco_new_registers {
    lassign $entry name master output
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        error "new register $name is a $master"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [database_name $name]]
    set net [odb::dbNet_create $block "eco_net_[dict size $net_of]"]
    [$flop findITerm QN] connect $net
    dict set net_of $output $net
    dict set register_of_key [register_key $name] $flop
    lappend new_cells $flop
}
set new_flops $new_cells

# CONE LEAVES
# A register output is the net on its pin. An input port is read behind its port buffer.

foreach entry $eco_leaves {
    lassign $entry net kind name pin
    if {[dict exists $net_of $net]} {
        continue
    }
    if {$kind eq "register"} {
        if {![dict exists $register_of_key $name]} {
            error "cone leaf register $name is not in the database"
        }
        set iterm [[dict get $register_of_key $name] findITerm $pin]
        set leaf [$iterm getNet]
        if {$leaf eq "NULL"} {
            set leaf [odb::dbNet_create $block "eco_net_[dict size $net_of]"]
            $iterm connect $leaf
        }
    } else {
        set leaf [[$block findBTerm $name] getNet]
        set loads [$leaf getITerms]
        if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
            set leaf [output_net [[lindex $loads 0] getInst]]
        }
    }
    dict set net_of $net $leaf
}

# CONE CELLS

set cell_index 0
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_$cell_index"]
    incr cell_index
    foreach {pin net} $pins {
        if {![dict exists $net_of $net]} {
            dict set net_of $net [odb::dbNet_create $block "eco_net_[dict size $net_of]"]
        }
        [$inst findITerm $pin] connect [dict get $net_of $net]
    }
    lappend new_cells $inst
}

# ENDPOINTS
# Each changed register input leaves its old net for the new cone. The old nets are swept below.

set old_nets {}
foreach entry $eco_endpoints {
    lassign $entry name pin net
    set key [register_key $name]
    set iterm [[dict get $register_of_key $key] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [dict get $net_of $net]
}

# SWEEP
# Cells that now drive nothing go, back through their inputs, as far as a register, a macro or a shared net.

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_loads $net] || [$net isSpecial]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [lsearch $new_cells $inst] >= 0} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {[lsearch -exact $pending $input] < 0} {
            lappend pending $input
        }
    }
}
set removed_file [open $build/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file
puts "eco: [llength $new_flops] new flops, [expr {[llength $new_cells] - [llength $new_flops]}] cone cells,\
      [llength $removed] cells swept"

# PLACEMENT
# The new flops start at the registers whose outputs their cone reads most, the cone cells between their pins.
# Every start cell is locked, so legalizing moves only the new cells into free sites.

set anchor_x 0
set anchor_y 0
set anchor_count 0
foreach entry $eco_leaves {
    lassign $entry net kind name
    if {$kind eq "register" && [string match u_regs.* $name] && [dict exists $register_of_key $name]} {
        set inst [dict get $register_of_key $name]
        if {[lsearch $new_flops $inst] < 0} {
            lassign [center $inst] x y
            incr anchor_x $x
            incr anchor_y $y
            incr anchor_count
        }
    }
}
if {$anchor_count == 0} {
    error "no register of u_regs to place the new cells beside"
}
set anchor [list [expr {$anchor_x / $anchor_count}] [expr {$anchor_y / $anchor_count}]]
foreach inst $new_cells {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst [lrange $new_cells [llength $new_flops] end] {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [center [$other getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

proc lock_start_cells {block start_cells} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_start_cells {block start_cells} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [dict get $start_cells $name]
        }
    }
}

lock_start_cells $block $start_cells
detailed_placement
release_start_cells $block $start_cells

# CLOCK
# The new flops get a leaf buffer of their own, fed from the input net of the nearest leaf driver of the free-running
# clock, so that no existing leaf gains load or slew.

proc free_running {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

set flop_x 0
set flop_y 0
foreach flop $new_flops {
    lassign [center $flop] x y
    incr flop_x $x
    incr flop_y $y
}
set flop_x [expr {$flop_x / [llength $new_flops]}]
set flop_y [expr {$flop_y / [llength $new_flops]}]

set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {![free_running $input]} {
        continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "no leaf driver of the free-running clock"
}
set leaf_net [odb::dbNet_create $block eco_clknet_leaf]
$leaf_net setSigType CLOCK
set leaf_buffer [odb::dbInst_create $block [$nearest getMaster] eco_clkbuf_leaf]
[$leaf_buffer findITerm A] connect [[$nearest findITerm A] getNet]
[$leaf_buffer findITerm Y] connect $leaf_net
foreach flop $new_flops {
    [$flop findITerm CLK] connect $leaf_net
}
$leaf_buffer setLocation $flop_x $flop_y
$leaf_buffer setPlacementStatus PLACED
lappend new_cells $leaf_buffer
puts "eco: clock leaf from the input of [$nearest getName],\
      [format %.1f [ord::dbu_to_microns $nearest_distance]] um from the new flops"

# SCAN ENABLE
# Likewise the new flops' scan enable comes from a buffer of their own beside the nearest leaf buffer of the scan
# enable tree, fed from that buffer's input, so that neither the tree's leaves nor the scan_en pin gain load.

set nearest_enable ""
foreach inst [$block getInsts] {
    if {![string match scan_enable_buffer_0_* [$inst getName]]} {
        continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest_enable eq "" || $distance < $enable_distance} {
        set nearest_enable $inst
        set enable_distance $distance
    }
}
if {$nearest_enable eq ""} {
    error "no leaf buffer of the scan enable tree"
}
set enable_net [odb::dbNet_create $block eco_scan_enable]
set enable_buffer [odb::dbInst_create $block [$nearest_enable getMaster] eco_scan_enable_buffer]
[$enable_buffer findITerm A] connect [[$nearest_enable findITerm A] getNet]
[$enable_buffer findITerm Y] connect $enable_net
foreach flop $new_flops {
    [$flop findITerm SE] connect $enable_net
}
$enable_buffer setLocation $flop_x $flop_y
$enable_buffer setPlacementStatus PLACED
lappend new_cells $enable_buffer
puts "eco: scan enable from the input of [$nearest_enable getName],\
      [format %.1f [ord::dbu_to_microns $enable_distance]] um from the new flops"

# SCAN
# The new flops go to the four chains in turn, shortest chain first, each group into the link of its chain that
# passes nearest, where the link joins two flops directly. The chain description is rewritten with the new positions.

set chain_lines {}
set cell_lines {}
set channel [open $start/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
    switch [lindex $line 0] {
        chain { lappend chain_lines $line }
        cell {
            if {![regexp {^cell (\d+) (\d+) (\S+) (\w+) (\d)$} $line -> chain position name pin polarity]} {
                error "unread chain description line: $line"
            }
            lappend cell_lines [list cell $chain $position $name $pin $polarity]
        }
        "" - "#" {}
        default { error "unread chain description line: $line" }
    }
}
close $channel

set chain_length {}
foreach line $chain_lines {
    dict set chain_length [lindex $line 1] [lindex $line 6]
}
set chain_new {}
foreach chain [dict keys $chain_length] {
    dict set chain_new $chain {}
}
set ordered_flops [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $new_flops]
foreach flop $ordered_flops {
    set shortest ""
    foreach chain [dict keys $chain_length] {
        set total [expr {[dict get $chain_length $chain] + [llength [dict get $chain_new $chain]]}]
        if {$shortest eq "" || $total < $best} {
            set shortest $chain
            set best $total
        }
    }
    dict lappend chain_new $shortest $flop
}

set new_cell_lines {}
foreach chain [dict keys $chain_new] {
    set flops [dict get $chain_new $chain]
    if {[llength $flops] == 0} {
        continue
    }
    set group_x 0
    set group_y 0
    foreach flop $flops {
        lassign [center $flop] x y
        incr group_x $x
        incr group_y $y
    }
    set group_x [expr {$group_x / [llength $flops]}]
    set group_y [expr {$group_y / [llength $flops]}]

    set links [lsort -integer -index 2 [lsearch -all -inline -index 1 $cell_lines $chain]]
    set best_position -1
    for {set index 0} {$index + 1 < [llength $links]} {incr index} {
        set from [$block findInst [lindex $links $index 3]]
        set to [$block findInst [lindex $links [expr {$index + 1}] 3]]
        set from_net [[$from findITerm QN] getNet]
        if {[[$to findITerm SI] getNet] ne $from_net} {
            continue
        }
        lassign [center $from] from_x from_y
        lassign [center $to] to_x to_y
        set distance [expr {abs($from_x - $group_x) + abs($from_y - $group_y) + abs($to_x - $group_x) +
                            abs($to_y - $group_y)}]
        if {$best_position < 0 || $distance < $best_distance} {
            set best_position $index
            set best_distance $distance
        }
    }
    if {$best_position < 0} {
        error "chain $chain has no direct link between two flops"
    }
    set from [$block findInst [lindex $links $best_position 3]]
    set to [$block findInst [lindex $links [expr {$best_position + 1}] 3]]
    set previous [[$from findITerm QN] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$to findITerm SI] disconnect
    [$to findITerm SI] connect $previous
    dict set new_cell_lines $chain [list [lindex $links $best_position 2] $flops]
    puts "eco: chain $chain takes [llength $flops] flops after [$from getName]"
}

# The description: positions after each insertion move on, and every flop inverts.
set file [open $build/scan_chains.txt w]
puts $file "# chain index clock input output length inversions"
foreach line $chain_lines {
    lassign $line - chain clock input output length inversions
    set added [llength [dict get $chain_new $chain]]
    puts $file "chain $chain $clock $input $output [expr {$length + $added}] [expr {$inversions + $added}]"
}
puts $file "# cell chain position instance pin polarity, block chain position instance chain length polarity"
foreach line $cell_lines {
    lassign $line - chain position name pin polarity
    set shift 0
    if {[dict exists $new_cell_lines $chain]} {
        lassign [dict get $new_cell_lines $chain] after flops
        if {$position > $after} {
            set shift [llength $flops]
        }
    }
    puts $file "cell $chain [expr {$position + $shift}] $name $pin [expr {($polarity + $shift) % 2}]"
    if {[dict exists $new_cell_lines $chain] && $position == $after} {
        set offset 1
        foreach flop $flops {
            puts $file "cell $chain [expr {$position + $offset}] [$flop getName] QN [expr {($polarity + $offset) % 2}]"
            incr offset
        }
    }
}
close $file

# REPAIR
# Design rules, setup at SS and hold at FF with the flow's 6 ps hold margin, on the changed nets only: every start
# cell and every net whose connections did not change is kept out of the repair's reach.

proc changed_nets {block start_pins} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

proc hold_unchanged {block start_cells start_pins value} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    set changed [changed_nets $block $start_pins]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
            $net setDoNotTouch $value
        }
    }
}

estimate_parasitics -placement
set timing_report $build/eco_timing_before_repair.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_regs.error_peak* eco_cell_*}]] \
    -group_path_count 5 -digits 1 >> $timing_report
report_checks -path_delay min -through [get_pins -of_objects [get_cells {u_regs.error_peak* eco_cell_*}]] \
    -group_path_count 5 -digits 1 >> $timing_report

hold_unchanged $block $start_cells $start_pins 1
repair_design
repair_timing -setup -hold -hold_margin 6
lock_start_cells $block $start_cells
detailed_placement
release_start_cells $block $start_cells
hold_unchanged $block $start_cells $start_pins 0
foreach name $kept_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# ROUTING
# Every net whose connections changed loses its wires and is routed again.

set rerouted 0
foreach net [changed_nets $block $start_pins] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)
check_antennas -report_file $build/eco_antennas.rpt

# FILL

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# RESULTS

set added {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
        lappend added [$inst getName]
    }
}
# The region of the pictures: where most added cells stand (5% to 95% of their places on each axis), and 3 um
# around it, in um. A few repair buffers on far leaf nets are left outside.
set xs {}
set ys {}
foreach name $added {
    lassign [center [$block findInst $name]] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 20}]
set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
set margin [ord::microns_to_dbu 3.0]
set region [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
                 [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
set region_file [open $build/eco_region.txt w]
puts $region_file [join [lmap value $region {format %.3f [ord::dbu_to_microns $value]}] " "]
close $region_file

set added_file [open $build/eco_added.txt w]
puts $added_file [join [lsort $added] "\n"]
close $added_file
set summary [open $build/eco_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_rerouted $rerouted"
puts $summary "new_flops [llength $new_flops]"
puts $summary "clock_leaf_from [$nearest getName]"
close $summary

estimate_parasitics -placement
set timing_report $build/eco_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $build/route.odb
