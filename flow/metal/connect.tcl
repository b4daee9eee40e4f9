# METAL-ONLY STAGE, PART 1: TAPS AND CONNECTIONS
# On the routed 1.2 partition with its extracted wires: the cluster by the cfg_rdata[7] register, the tapped nets with
# their slack, the spare clock and the chain link, then the connections of the specification's mapping. No cell is
# added, removed, moved or resized. Writes the connected database and DEF, the tap list, the used-spare list, the
# changed nets, the chain description and a report.

set build $::env(FLOW_BUILD)
set start $::env(METAL_START)

read_db $start/final.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $start/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $start/final/subcarrier_eq.spef
read_spef -corner fast $start/final/subcarrier_eq.spef

set block [ord::get_db_block]
set report [open $build/metal_report.txt w]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
    format %.2f [ord::dbu_to_microns $value]
}

proc distance {inst x y} {
    lassign [center $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc setup_slack {pin_name} {
    set pin [get_pins $pin_name]
    expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Worst setup slack at SS through a net, taken at its driver.
proc net_slack {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [setup_slack [[lindex [$net getBTerms] 0] getName]]
    }
    setup_slack [pin_name $driver]
}

# CLUSTER
# The one whose cells lie nearest the read-data register of bit 7, on average.

set read_flop [$block findInst {u_regs.cfg_rdata[7]$_SDFFE_PP0P_}]
if {$read_flop eq "NULL"} {
    error "metal: no read-data register of bit 7"
}
lassign [center $read_flop] flop_x flop_y
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
set cluster ""
dict for {name cells} $clusters {
    set sum 0
    foreach inst $cells {
        incr sum [distance $inst $flop_x $flop_y]
    }
    set mean [expr {$sum / [llength $cells]}]
    if {$cluster eq "" || $mean < $cluster_distance} {
        set cluster $name
        set cluster_distance $mean
    }
}
set cluster_x 0
set cluster_y 0
foreach inst [dict get $clusters $cluster] {
    lassign [center $inst] x y
    incr cluster_x $x
    incr cluster_y $y
}
set cluster_x [expr {$cluster_x / [llength [dict get $clusters $cluster]]}]
set cluster_y [expr {$cluster_y / [llength [dict get $clusters $cluster]]}]
puts $report "cluster $cluster at ([um $cluster_x], [um $cluster_y]) um, [um $cluster_distance] um from\
    [$read_flop getName] on average"

proc spare {suffix} {
    global block cluster
    set inst [$block findInst ${cluster}_$suffix]
    if {$inst eq "NULL"} {
        error "metal: no spare ${cluster}_$suffix"
    }
    return $inst
}

# TAPS
# Each role's candidates have its function (flow/metal/taps.py). Of those with a pin within 20 um of the cluster the
# least critical is taken, since a new branch slows every path through its net; with none so near, the nearest.

set candidates {}
set file [open $build/taps_candidates.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    dict lappend candidates [lindex $line 0] [lrange $line 1 end]
}
close $file

set taps {}
puts $report "\n# role net: setup slack at SS through the net, nearest pin to the cluster"
foreach role {locked_n rst_n cfg_valid cfg_write_n address_low address_mid_n address_high tap_finish} {
    if {![dict exists $candidates $role]} {
        error "metal: no candidate for $role"
    }
    set best ""
    set nearest ""
    foreach entry [dict get $candidates $role] {
        set net [$block findNet [lindex $entry 0]]
        if {$net eq "NULL"} {
            error "metal: no net [lindex $entry 0]"
        }
        set net_distance ""
        foreach iterm [$net getITerms] {
            set d [distance [$iterm getInst] $cluster_x $cluster_y]
            if {$net_distance eq "" || $d < $net_distance} {
                set net_distance $d
            }
        }
        set slack [net_slack $net]
        dict set distances [$net getName] $net_distance
        if {$net_distance <= [ord::microns_to_dbu 20] && ($best eq "" || $slack > $best_slack)} {
            set best $net
            set best_slack $slack
        }
        if {$nearest eq "" || $net_distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $net_distance
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    set best_distance [dict get $distances [$best getName]]
    dict set taps $role $best
    foreach entry [dict get $candidates $role] {
        set net [$block findNet [lindex $entry 0]]
        puts $report [format "%-18s %-22s %7.1f ps %s" $role [$net getName] [net_slack $net] \
            [expr {$net eq $best ? "taken, [um $best_distance] um" : ""}]]
    }
}

# The read term goes on a load pin within 15 um of the cluster with at least 100 ps of setup slack, which covers the
# AO32 and a detour to the cluster with room to spare. A net whose old wiring keeps to M3 and below is taken first,
# since its wire is routed again whole and the new wiring keeps to those layers; then the one with the most slack.
proc top_level {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set shapes_iterator [odb::dbWireShapeItr]
    $shapes_iterator begin $wire
    while {[$shapes_iterator next $shape]} {
        if {[$shape isVia]} {
            set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

set best ""
puts $report "\n# read term: load pin, setup slack at SS at the pin, distance to the cluster, top layer of the net's wiring"
foreach entry [dict get $candidates read_term] {
    lassign $entry net_name load_name
    set load_inst [$block findInst [file dirname $load_name]]
    set slack [setup_slack $load_name]
    set d [distance $load_inst $cluster_x $cluster_y]
    set top [top_level [$block findNet $net_name]]
    puts $report [format "%-22s %-22s %7.1f ps %6s um  M%d" $net_name $load_name $slack [um $d] $top]
    if {$d > [ord::microns_to_dbu 15] || $slack < 100} {
        continue
    }
    set rank [list [expr {$top <= 3 ? 1 : 0}] $slack]
    if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && $slack > [lindex $best_rank 1])} {
        set best $entry
        set best_rank $rank
        set best_slack $slack
    }
}
if {$best eq ""} {
    error "metal: no read-term pin within 15 um of $cluster with 100 ps of setup slack"
}
lassign $best read_term_name read_load_name
set read_load [[$block findInst [file dirname $read_load_name]] findITerm [file tail $read_load_name]]
dict set taps read_term [$block findNet $read_term_name]
puts $report "read term taken: $read_load_name, +[format %.1f $best_slack] ps at SS"
set file [open $build/metal_read_load.txt w]
puts $file "read_term $read_term_name $read_load_name"
close $file

# SPARE CLOCK
# The spare clock buffer is fed from the input net of the nearest leaf driver whose input comes from the clock pin
# through buffers alone, so that the new flop is on the ungated core clock and no leaf gains a sink.

proc free_running {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

lassign [center [spare clkbuf]] buffer_x buffer_y
set leaf ""
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![free_running [[$inst findITerm A] getNet]]} {
        continue
    }
    set d [distance $inst $buffer_x $buffer_y]
    if {$leaf eq "" || $d < $leaf_distance} {
        set leaf $inst
        set leaf_distance $d
    }
}
if {$leaf eq ""} {
    error "metal: no leaf driver of the ungated clock"
}
set clock_net [[$leaf findITerm A] getNet]
dict set taps clock $clock_net
puts $report "\nclock: input net [$clock_net getName] of [$leaf getName], [um $leaf_distance] um from the spare clock buffer"

# Hold at FF on the flops under every leaf driver of that net, before the change.
set leaf_flops {}
foreach iterm [$clock_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf_leaf_* [$driver getName]]} {
        continue
    }
    foreach sink [[[$driver findITerm Y] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK"} {
            lappend leaf_flops [$sink getInst]
        }
    }
}
proc worst_hold {flops} {
    set worst ""
    foreach flop $flops {
        foreach pin {D SI SE} {
            if {[$flop findITerm $pin] eq "NULL"} {
                continue
            }
            set p [get_pins "[$flop getName]/$pin"]
            set slack [expr {min([get_property $p slack_min_rise], [get_property $p slack_min_fall])}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
puts $report [format "hold at FF before, flops under the drivers of %s: %d flops, worst %+.1f ps" \
    [$clock_net getName] [llength $leaf_flops] [worst_hold $leaf_flops]]
set file [open $build/metal_leaf_flops.txt w]
foreach flop $leaf_flops {
    puts $file [$flop getName]
}
close $file

# CHAIN LINK
# The flop goes into the shorter chain, at the direct link between two flops that passes nearest the cluster.

set chain_lines {}
set cell_lines {}
set file [open $start/scan_chains.txt]
foreach line [split [read $file] "\n"] {
    if {[string match "chain *" $line]} {
        lappend chain_lines $line
    } elseif {[regexp {^cell (\d+) (\d+) (\S+) (\w+) (\d)$} $line -> chain position name pin polarity]} {
        lappend cell_lines [list cell $chain $position $name $pin $polarity]
    } elseif {$line ne "" && ![string match "#*" $line]} {
        error "metal: unread chain description line: $line"
    }
}
close $file
set shortest ""
foreach line $chain_lines {
    set length [lindex $line 5]
    if {$shortest eq "" || $length < $shortest_length} {
        set shortest [lindex $line 1]
        set shortest_length $length
    }
}
set links [lsort -integer -index 2 [lsearch -all -inline -index 1 $cell_lines $shortest]]
set best_position -1
for {set index 0} {$index + 1 < [llength $links]} {incr index} {
    set from [$block findInst [lindex $links $index 3]]
    set to [$block findInst [lindex $links [expr {$index + 1}] 3]]
    if {$from eq "NULL" || $to eq "NULL"} {
        error "metal: chain cell [lindex $links $index 3] or its successor is not in the database"
    }
    if {[[$to findITerm SI] getNet] ne [[$from findITerm QN] getNet]} {
        continue
    }
    set d [expr {[distance $from $cluster_x $cluster_y] + [distance $to $cluster_x $cluster_y]}]
    if {$best_position < 0 || $d < $link_distance} {
        set best_position $index
        set link_distance $d
    }
}
if {$best_position < 0} {
    error "metal: chain $shortest has no direct link between two flops"
}
set chain_from [$block findInst [lindex $links $best_position 3]]
set chain_to [$block findInst [lindex $links [expr {$best_position + 1}] 3]]
dict set taps chain_link [[$chain_from findITerm QN] getNet]
dict set taps scan_enable [[$chain_from findITerm SE] getNet]
puts $report "chain $shortest ($shortest_length flops): between [$chain_from getName] and [$chain_to getName],\
    [um $link_distance] um in all; scan enable [[dict get $taps scan_enable] getName]"

# Every cell as it starts, for part 3's check that none changed.
set file [open $build/metal_cells_before.txt w]
foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
close $file

# BEFORE THE CHANGE
# Placement estimates of every wire, before and after the connections, show what the change costs on the paths that
# it touches; the routed figures come from part 3.

estimate_parasitics -placement
set estimated_before [setup_slack $read_load_name]
set estimated_flop_before [setup_slack {u_regs.cfg_rdata[7]$_SDFFE_PP0P_/D}]

# CONNECTIONS
# Dont_touch comes off the used spares and the cluster's tie nets, the used inputs leave their tie nets, and every pin
# goes to the net that the mapping gives it.

set tie_low [[[spare tielo] findITerm L] getNet]
set tie_high [[[spare tiehi] findITerm H] getNet]
set mapping {}
set file [open flow/metal/mapping.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lappend mapping $line
}
close $file

proc original_net {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Connections before, for the list of changed nets.
set connections_before {}
foreach net [$block getNets] {
    dict set connections_before [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

set used {}
foreach line $mapping {
    dict set used [lindex $line 0] 1
}
dict for {suffix _} $used {
    [spare $suffix] setDoNotTouch 0
}
$tie_low setDoNotTouch 0
$tie_high setDoNotTouch 0

set new_nets {}
proc mapped_net {target} {
    global block taps tie_low tie_high new_nets
    lassign [split $target :] kind name
    switch $kind {
        tap { return [dict get $taps $name] }
        tie { return [expr {$name eq "low" ? $tie_low : $tie_high}] }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $net setSigType [expr {$name eq "lock_clock" ? "CLOCK" : "SIGNAL"}]
                lappend new_nets $name
            } elseif {$name ni $new_nets} {
                error "metal: a net named $name is already in the design"
            }
            return $net
        }
    }
    error "metal: mapping net $target not understood"
}

set used_lines {}
foreach line $mapping {
    lassign $line suffix function pin target
    set inst [spare $suffix]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: [$inst getName] has no pin $pin"
    }
    set net [mapped_net $target]
    if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend used_lines [list [$inst getName] [[$inst getMaster] getName] $function $pin [$net getName]]
}

# The tapped load and the chain's next flop move to the new outputs.
$read_load disconnect
$read_load connect [$block findNet lock_read_data]
[$chain_to findITerm SI] disconnect
[$chain_to findITerm SI] connect [$block findNet lock_lost_n]

# Every spare, used or not, and every tie net stays dont_touch.
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
$tie_low setDoNotTouch 1
$tie_high setDoNotTouch 1

# AFTER THE CHANGE

estimate_parasitics -placement
set estimated_after [setup_slack $read_load_name]
set estimated_flop_after [setup_slack {u_regs.cfg_rdata[7]$_SDFFE_PP0P_/D}]
set lock_flop [spare dff0]
puts $report [format "\nestimated from placement, setup at SS: %s %+.1f -> %+.1f ps, %s %+.1f -> %+.1f ps, %s/D %+.1f ps" \
    $read_load_name $estimated_before $estimated_after {u_regs.cfg_rdata[7]$_SDFFE_PP0P_/D} \
    $estimated_flop_before $estimated_flop_after [$lock_flop getName] [setup_slack "[$lock_flop getName]/D"]]

# CHANGED NETS
# Each changed net with the pins that it gained and lost. Part 2 routes new nets whole, a net left with one old pin
# again from that pin, and a branch from the nearest old pin to each gained pin of any other net; part 3 takes the
# stubs to lost pins off.

set changes [open $build/metal_changes.txt w]
puts $changes "# net kind gained lost (pins as instance/pin)"
set pin_boxes [open $build/metal_pins.txt w]
puts $pin_boxes "# net kept|lost pin box (dbu)"
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    set after [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
    set before [expr {[dict exists $connections_before $name] ? [dict get $connections_before $name] : {}}]
    if {$after eq $before} {
        continue
    }
    set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
    set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    set kept [expr {[llength $before] - [llength $lost]}]
    if {$name in $new_nets} {
        set kind new
    } elseif {$kept <= 1 && [llength $gained] > 0} {
        set kind whole
    } elseif {[llength $gained] > 0} {
        set kind branch
    } else {
        set kind stub
    }
    puts $changes [list $name $kind $gained $lost]
    foreach pin $before {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        set box [$iterm getBBox]
        puts $pin_boxes [list $name [expr {$pin in $lost ? "lost" : "kept"}] $pin [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]]
    }
    incr changed
}
close $changes
close $pin_boxes
puts $report "changed nets: $changed"

# LISTS

set file [open $build/taps.txt w]
puts $file "# role net"
dict for {role net} $taps {
    puts $file "$role [$net getName]"
}
close $file

set file [open $build/spare_used.txt w]
puts $file "# instance master function pin net"
foreach line $used_lines {
    puts $file [join $line " "]
}
close $file

# The chain description with the flop after its link's first cell; every flop inverts.
set file [open $build/scan_chains.txt w]
puts $file "# chain index clock input output length inversions"
foreach line $chain_lines {
    lassign $line - chain clock input output length inversions
    if {$chain == $shortest} {
        incr length
        incr inversions
    }
    puts $file "chain $chain $clock $input $output $length $inversions"
}
puts $file "# cell chain position instance pin polarity, block chain position instance chain length polarity"
set after_position [lindex $links $best_position 2]
foreach line $cell_lines {
    lassign $line - chain position name pin polarity
    set shift [expr {$chain == $shortest && $position > $after_position ? 1 : 0}]
    puts $file "cell $chain [expr {$position + $shift}] $name $pin [expr {($polarity + $shift) % 2}]"
    if {$chain == $shortest && $position == $after_position} {
        puts $file "cell $chain [expr {$position + 1}] [$lock_flop getName] QN [expr {($polarity + 1) % 2}]"
    }
}
close $file
close $report

# The region of the change for the pictures: the used spares, the tapped load, the chain link and the leaf driver,
# with a margin of 4 um.
set region_cells [list [$read_load getInst] $chain_from $chain_to $leaf]
dict for {suffix _} $used {
    lappend region_cells [spare $suffix]
}
set box [[lindex $region_cells 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
foreach inst $region_cells {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [ord::microns_to_dbu 4]
set file [open $build/metal_region.txt w]
puts $file "[um [expr {$x_min - $margin}]] [um [expr {$y_min - $margin}]] [um [expr {$x_max + $margin}]]\
    [um [expr {$y_max + $margin}]]"
close $file

write_db $build/metal_connected.odb
write_def $build/metal_connected.def
