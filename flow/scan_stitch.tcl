set block [ord::get_db_block]
set db [ord::get_db]

# SETTINGS
# The stage script sets scan_chain_clocks (a clock port for each chain) and scan_chain_file. Where chains pass hardened
# blocks, scan_block_chain_files maps each block's master to its own chain description. scan_exclude holds instance
# patterns kept off the chains.

foreach name {scan_chain_clocks scan_chain_file} {
    if {![info exists $name]} {
        error "$name is not set"
    }
}
if {![info exists scan_exclude]} {
    set scan_exclude {}
}
if {![info exists scan_block_chain_files]} {
    set scan_block_chain_files {}
}
set scan_band 5.0
set scan_fanout 32
set scan_tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set scan_out_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc scan_center {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "scan port $name is missing or has no pin shape"
    }
    scan_center [$bterm getBBox]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match HB* $name]}
}

proc scan_is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Removes the buffers, inverters and tie that drive net for it alone, back to a flop, a block or a shared net.
proc scan_strip_drivers {net} {
    set driven $net
    while {1} {
        set driver [scan_driver $driven]
        if {$driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set tie [string match TIE* [[$inst getMaster] getName]]
        if {!$tie && ![scan_is_buffer $inst] && ![scan_is_inverter $inst]} {
            return
        }
        set input [scan_single_input $inst]
        set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$driven ne $net} {
            odb::dbNet_destroy $driven
        }
        if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 1 || [llength [$input_net getBTerms]] > 0} {
            return
        }
        set driven $input_net
    }
}

# Loads of net behind the buffers and inverters of an earlier repair, each with its inversion on the way.
proc scan_fanout {net inverted cells_name} {
    upvar 1 $cells_name cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_is_buffer $inst] || [scan_is_inverter $inst]} {
            lappend cells $inst
            set output [scan_output_net $inst]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_fanout $output [expr {$inverted ^ [scan_is_inverter $inst]}] cells]
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

proc scan_single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# CLOCK SOURCE
# Follows a clock net back to its port, through clock gates (their CLK pin) and single-input cells.

set scan_clock_of_net {}

proc scan_clock_source {net} {
    global scan_clock_of_net
    set name [$net getName]
    if {[dict exists $scan_clock_of_net $name]} {
        return [dict get $scan_clock_of_net $name]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "clock net $name has no driver"
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
            set input $clock_pin
        } else {
            set input [scan_single_input $inst]
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            error "clock net $name passes [$inst getName], which is neither a clock gate nor a buffer"
        }
        set source [scan_clock_source [$input getNet]]
    }
    dict set scan_clock_of_net $name $source
    return $source
}

# ORDERS
# A chain whose two pins sit on one edge runs away from that edge over the half next to its input pin and comes
# back over the other half. A segment between far points sweeps in columns from its start to its end. Both take
# bands of flops $scan_band wide, alternately one way and the other, so that every link is short.

proc scan_snake {points band descending} {
    set rows {}
    foreach point $points {
        lassign $point along depth item
        dict lappend rows [expr {int(floor($depth / $band))}] [list $along $item]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$descending} {
        set keys [lreverse $keys]
    }
    set order {}
    set forward 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

proc scan_edge_frame {block x y} {
    set die [$block getDieArea]
    set left [ord::dbu_to_microns [$die xMin]]
    set right [ord::dbu_to_microns [$die xMax]]
    set bottom [ord::dbu_to_microns [$die yMin]]
    set top [ord::dbu_to_microns [$die yMax]]
    set distances [list [expr {$x - $left}] left [expr {$right - $x}] right \
                        [expr {$y - $bottom}] bottom [expr {$top - $y}] top]
    set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    switch $edge {
        left   { return [list y [list x $left 1]] }
        right  { return [list y [list x $right -1]] }
        bottom { return [list x [list y $bottom 1]] }
        top    { return [list x [list y $top -1]] }
    }
}

proc scan_u_order {block flops in_xy out_xy band} {
    lassign $in_xy in_x in_y
    lassign $out_xy out_x out_y
    lassign [scan_edge_frame $block [expr {0.5 * ($in_x + $out_x)}] [expr {0.5 * ($in_y + $out_y)}]] \
        along_axis depth_frame
    lassign $depth_frame depth_axis edge_position depth_sign
    set in_along [expr {$along_axis eq "x" ? $in_x : $in_y}]
    set out_along [expr {$along_axis eq "x" ? $out_x : $out_y}]
    set along_sign [expr {$in_along <= $out_along ? 1 : -1}]

    set points {}
    foreach flop $flops {
        lassign $flop x y item
        set along [expr {$along_sign * ($along_axis eq "x" ? $x : $y)}]
        set depth [expr {$depth_sign * (($depth_axis eq "x" ? $x : $y) - $edge_position)}]
        lappend points [list $along $depth $item]
    }
    set points [lsort -real -index 0 $points]
    set half [expr {[llength $points] / 2}]
    concat [scan_snake [lrange $points 0 [expr {$half - 1}]] $band 0] \
           [scan_snake [lrange $points $half end] $band 1]
}

proc scan_sweep_order {flops start_xy end_xy band} {
    lassign $start_xy start_x start_y
    lassign $end_xy end_x end_y
    set dx [expr {$end_x - $start_x}]
    set dy [expr {$end_y - $start_y}]
    set points {}
    foreach flop $flops {
        lassign $flop x y item
        if {abs($dx) >= abs($dy)} {
            lappend points [list $y [expr {$dx >= 0 ? $x - $start_x : $start_x - $x}] $item]
        } else {
            lappend points [list $x [expr {$dy >= 0 ? $y - $start_y : $start_y - $y}] $item]
        }
    }
    scan_snake $points $band 0
}

# CHAINS AND BLOCKS
# Each chain runs from scan_in[i] to scan_out[i]. Where the netlist already joins scan_in[i] through hardened blocks'
# chain ports, those blocks stay on the chain in that order, with any repair buffers between them, and the level's
# own flops follow the last block.

set scan_block_lengths {}
dict for {master file} $scan_block_chain_files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "chain"} {
            lassign $line - index clock - - length inversions
            dict set scan_block_lengths $master $index [list $length $inversions $clock]
        }
    }
    close $channel
}

set chain_count [llength $scan_chain_clocks]
set chain_blocks {}
set chain_source {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set blocks {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source ""
    set inverters 0
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[scan_is_buffer $inst] || [scan_is_inverter $inst]} {
                incr inverters [scan_is_inverter $inst]
                set next [scan_output_net $inst]
                continue
            }
            if {![[$inst getMaster] isBlock] ||
                ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![dict exists $scan_block_lengths $master $index]} {
                error "no chain description of $master chain $index"
            }
            lappend blocks [list [$inst getName] $index $inverters]
            set inverters 0
            set source [$inst findITerm "scan_out\[$index\]"]
            set next [$source getNet]
        }
        set net $next
    }
    dict set chain_blocks $chain $blocks
    dict set chain_source $chain $source
}

# SCAN FLOPS

set scan_flops {}
set excluded {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set keep_off 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set keep_off 1
        }
    }
    set scan_type [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
    if {$keep_off} {
        lappend excluded $inst
    } elseif {!$scan_type} {
        lappend unscanned $name
    } else {
        set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
        lassign [scan_center [$inst getBBox]] x y
        dict lappend scan_flops $clock [list $x $y $inst]
    }
}
if {[llength $unscanned] > 0} {
    error "[llength $unscanned] flops have no scan twin, first [lrange $unscanned 0 4]"
}

# SYNCHRONIZER STAGES
# A stage kept off the chains shifts its own D, so it goes on synchronizing in shift mode.

foreach inst $excluded {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL"} {
        $scan_in disconnect
        $scan_in connect [[$inst findITerm D] getNet]
        set scan_enable [$inst findITerm SE]
        if {[$scan_enable getNet] eq "NULL"} {
            $scan_enable connect [[$block findBTerm scan_en] getNet]
        }
    }
}

# CHAIN LENGTHS
# Within a clock domain each flop goes to the chain that is shortest so far, counting the blocks' chains, so the
# chains of one domain differ by one flop at most where the blocks allow.

set chain_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    foreach entry [dict get $chain_blocks $chain] {
        lassign $entry name index
        set master [[[$block findInst $name] getMaster] getName]
        lassign [dict get $scan_block_lengths $master $index] block_length - block_clock
        if {$block_clock ne [lindex $scan_chain_clocks $chain]} {
            error "chain $chain is on [lindex $scan_chain_clocks $chain] but $name chain $index is on $block_clock"
        }
        incr length $block_length
    }
    dict set chain_length $chain $length
}

set chain_share {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set chains [lsearch -all $scan_chain_clocks $clock]
    set with_blocks 0
    foreach chain $chains {
        dict set chain_share $chain 0
        if {[llength [dict get $chain_blocks $chain]] > 0} {
            incr with_blocks
        }
    }
    if {$with_blocks != 0 && $with_blocks != [llength $chains]} {
        error "chains of $clock mix chains through blocks with chains of own flops only"
    }
    set flop_count [expr {[dict exists $scan_flops $clock] ? [llength [dict get $scan_flops $clock]] : 0}]
    for {set flop 0} {$flop < $flop_count} {incr flop} {
        set shortest [lindex $chains 0]
        foreach chain $chains {
            set total [expr {[dict get $chain_length $chain] + [dict get $chain_share $chain]}]
            set best [expr {[dict get $chain_length $shortest] + [dict get $chain_share $shortest]}]
            if {$total < $best} {
                set shortest $chain
            }
        }
        dict incr chain_share $shortest
    }
}
foreach clock [dict keys $scan_flops] {
    if {[lsearch $scan_chain_clocks $clock] < 0} {
        error "[llength [dict get $scan_flops $clock]] flops of clock $clock are on no chain"
    }
}

# FLOPS TO CHAINS
# Chains of own flops take strips of the core in the order of their pins along the edge. Chains through blocks take
# bands across the path from the last block back to the output pin, in the order of their last block's place.

set chain_flops {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set chains [lsearch -all $scan_chain_clocks $clock]
    if {![dict exists $scan_flops $clock]} {
        continue
    }
    set flops [dict get $scan_flops $clock]
    set keys {}
    foreach chain $chains {
        lassign [scan_port_center $block "scan_in\[$chain\]"] in_x in_y
        lassign [scan_port_center $block "scan_out\[$chain\]"] out_x out_y
        set source [dict get $chain_source $chain]
        if {$source eq ""} {
            lassign [scan_edge_frame $block [expr {0.5 * ($in_x + $out_x)}] [expr {0.5 * ($in_y + $out_y)}]] axis
            set key [expr {$axis eq "x" ? $in_x + $out_x : $in_y + $out_y}]
            set flop_axis [expr {$axis eq "x" ? 0 : 1}]
        } else {
            lassign [scan_center [$source getBBox]] start_x start_y
            set key [expr {abs($out_x - $start_x) >= abs($out_y - $start_y) ? $start_y : $start_x}]
            set flop_axis [expr {abs($out_x - $start_x) >= abs($out_y - $start_y) ? 1 : 0}]
        }
        lappend keys [list $key $chain]
    }
    set flops [lsort -real -index $flop_axis $flops]
    set first 0
    foreach entry [lsort -real -index 0 $keys] {
        set chain [lindex $entry 1]
        set count [dict get $chain_share $chain]
        dict set chain_flops $chain [lrange $flops $first [expr {$first + $count - 1}]]
        incr first $count
    }
}

# STITCHING
# SDFH has only QN, so every flop inverts the chain. The inversion count from the input pin to each flop's stored
# value is written down, so the shift test can predict every bit.

set chain_file [open $scan_chain_file w]
puts $chain_file "# chain index clock input output length inversions"
set cell_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set out_xy [scan_port_center $block $out_port]
    set flops [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : {}}]
    set source [dict get $chain_source $chain]
    if {$source eq ""} {
        set order [scan_u_order $block $flops [scan_port_center $block $in_port] $out_xy $scan_band]
        set previous [[$block findBTerm $in_port] getNet]
    } else {
        set order [scan_sweep_order $flops [scan_center [$source getBBox]] $out_xy $scan_band]
    }
    if {[llength $order] == 0 && $source eq ""} {
        error "chain $chain has neither flops nor blocks"
    }

    # Blocks first, as the netlist joins them
    set position 0
    set inversions 0
    foreach entry [dict get $chain_blocks $chain] {
        lassign $entry name index inverters
        set master [[[$block findInst $name] getMaster] getName]
        lassign [dict get $scan_block_lengths $master $index] block_length block_inversions
        incr inversions $inverters
        lappend cell_lines "block $chain $position $name $index $block_length [expr {$inversions % 2}]"
        incr position $block_length
        incr inversions $block_inversions
    }

    # The output pin's old driver (a tie, buffers, or the last block's pin) gives way
    set output [[$block findBTerm $out_port] getNet]
    if {$output eq "NULL"} {
        error "output $out_port has no net"
    }
    scan_strip_drivers $output
    if {$source ne ""} {
        if {[$source getNet] eq $output} {
            set split [odb::dbNet_create $block "scan_chain_${chain}_blocks"]
            $source disconnect
            $source connect $split
        }
        set previous [$source getNet]
    }

    # Own flops
    foreach inst $order {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
        lappend cell_lines "cell $chain $position [$inst getName] $output_pin [expr {$inversions % 2}]"
        set previous [[$inst findITerm $output_pin] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm $output_pin] connect $previous
        }
        incr position
        if {$output_pin eq "QN"} {
            incr inversions
        }
    }

    # A buffer keeps the output wire off the last flop's functional net
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    if {[llength $order] > 0} {
        set anchor [[lindex $order end] getLocation]
    } else {
        set anchor [[$source getInst] getLocation]
    }
    $buffer setLocation {*}$anchor
    $buffer setPlacementStatus PLACED

    set clock [lindex $scan_chain_clocks $chain]
    puts $chain_file "chain $chain $clock $in_port $out_port $position $inversions"
    puts "scan chain $chain: $clock, [llength [dict get $chain_blocks $chain]] blocks, [llength $order] own flops,\
          length $position"
}
puts $chain_file "# cell chain position instance pin polarity, block chain position instance chain length polarity"
puts $chain_file [join $cell_lines "\n"]
close $chain_file

# SCAN ENABLE TREE
# Every load of scan_en, scan flops, clock gate enables and blocks alike, hangs on a tree of buffers with at most
# $scan_fanout loads each, grouped by halving the loads' box along its longer side. Buffers that the timing-driven
# placement put on scan_en go first. The port then drives the root buffers alone.

proc scan_clusters {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [scan_clusters [lrange $sorted $half end] $limit]
}

set enable [[$block findBTerm scan_en] getNet]
set repair_cells {}
foreach load [scan_fanout $enable 0 repair_cells] {
    lassign $load iterm inverted
    if {$inverted} {
        error "scan_en reaches [[$iterm getInst] getName] inverted"
    }
    $iterm disconnect
    $iterm connect $enable
}
foreach inst $repair_cells {
    set output [scan_output_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
foreach flops [dict values $scan_flops] {
    foreach flop $flops {
        set pin [[lindex $flop 2] findITerm SE]
        if {[$pin getNet] ne $enable} {
            $pin disconnect
            $pin connect $enable
        }
    }
}
set sinks {}
foreach iterm [$enable getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lappend sinks [concat [scan_center [$iterm getBBox]] $iterm]
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set next {}
    set group 0
    foreach cluster [scan_clusters $sinks $scan_fanout] {
        set net [odb::dbNet_create $block "scan_enable_${level}_$group"]
        set buffer [odb::dbInst_create $block $scan_tree_buffer "scan_enable_buffer_${level}_$group"]
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $cluster {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$buffer findITerm Y] connect $net
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $enable
        lappend next [list $x $y $input]
        incr group
    }
    incr buffers $group
    set sinks $next
    incr level
}
# New buffers stand where they were put, over other cells, until detailed_placement legalizes them.
puts "scan enable tree: $buffers buffers in $level levels"
puts "scan flops kept off the chains: [llength $excluded]"
