# SPARE STAGE, PART 1: CLUSTERS PLACED AND CONNECTED
# On a level's routed release 1.1 database: fill comes out, the spare clusters and their tie cells are made and
# placed into free sites with every start cell locked, the supply pins are connected by the global connections and
# the inputs by the tie nets, and only then is every new cell set dont_touch (specification, spare cells). The new
# nets are routed by the scratch session of part 2.

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set level $::env(SPARE_LEVEL)

read_db $::env(SPARE_START)

set block [ord::get_db_block]
set db [ord::get_db]

# THE CLUSTER
# Fourteen spares, whose mix follows the masters of the release 1.1 ECO's copied cones, one spare clock buffer of the
# level's leaf master and a TIELO and a TIEHI of its own (specification, spare cells). Each entry: name, master, and
# the inputs tied high. Every other input is tied low. An input sits at the value that lets the gate serve as a
# smaller gate once a later change takes over some of its inputs: 0 into an OR, 1 into an AND.

set spare_mix {
    inv0 INVx2_ASAP7_75t_R {}
    inv1 INVx2_ASAP7_75t_R {}
    inv2 INVx2_ASAP7_75t_R {}
    buf0 BUFx2_ASAP7_75t_R {}
    nor0 NOR2x1_ASAP7_75t_R {}
    oai22_0 OAI22x1_ASAP7_75t_R {}
    oai22_1 OAI22x1_ASAP7_75t_R {}
    oai22_2 OAI22x1_ASAP7_75t_R {}
    aoi22_0 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    oai221_0 OAI221xp5_ASAP7_75t_R {C}
    aoi221_0 AOI221x1_ASAP7_75t_R {A1 A2 B1 B2}
    ao32_0 AO32x1_ASAP7_75t_R {A1 A2 A3 B1 B2}
    dff0 SDFHx1_ASAP7_75t_R {}
    dff1 SDFHx1_ASAP7_75t_R {}
}
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R

# The spare clock buffer takes the master that most of the level's clock leaf buffers have.
set leaf_masters {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        dict incr leaf_masters [[$inst getMaster] getName]
    }
}
if {[dict size $leaf_masters] == 0} {
    error "spare: no clock leaf buffer in the start database"
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
lappend spare_mix clkbuf $leaf_master {}

proc master {db name} {
    set m [$db findMaster $name]
    if {$m eq "NULL"} {
        error "spare: no master $name"
    }
    return $m
}

# START STATE
# Every start cell keeps its place and status, and every start net its connections.

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets [llength [$block getNets]]

# WHERE
# Partition: a 4 x 4 grid over the core, each cluster at the centre of its cell of the grid. Group: along the spine
# between the two rows of partitions at about 40 um pitch, five in each end column, and one at the middle of the
# register port and BIST logic (specification, floorplan sections). Legalizing takes each new cell to the free site
# nearest its cluster's point; the rows stop short of the macros and partitions, so no cell lands in a halo.

proc um {value} {
    ord::microns_to_dbu $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set points {}
if {$level eq "subcarrier_eq"} {
    set columns 4
    set rows 4
    set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set step_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round([$core xMin] + ($column + 0.5) * $step_x)}] \
                                 [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]]
        }
    }
} else {
    # The partitions' boxes give the spine and the end columns.
    set west [$die xMax]
    set east [$die xMin]
    set lower_top [$die yMin]
    set upper_bottom [$die yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            set west [expr {min($west, [$box xMin])}]
            set east [expr {max($east, [$box xMax])}]
            if {[$box yMin] == [$die yMin]} {
                set lower_top [expr {max($lower_top, [$box yMax])}]
            } else {
                set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
            }
        }
    }
    set spine_y [expr {($lower_top + $upper_bottom) / 2}]
    set spine_count [expr {int(ceil(($east - $west) / double([um 40.0])))}]
    set step [expr {($east - $west) / double($spine_count)}]
    for {set i 0} {$i < $spine_count} {incr i} {
        lappend points [list [expr {round($west + ($i + 0.5) * $step)}] $spine_y]
    }
    set column_count 5
    set step [expr {([$die yMax] - [$die yMin]) / double($column_count)}]
    foreach x [list [expr {([$die xMin] + $west) / 2}] [expr {($east + [$die xMax]) / 2}]] {
        for {set i 0} {$i < $column_count} {incr i} {
            lappend points [list $x [expr {round([$die yMin] + ($i + 0.5) * $step)}]]
        }
    }
    # The register port and the BIST controller: the median place of their cells.
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_(reg_port|bist)} [$inst getName]]} {
            lappend xs [[$inst getBBox] xMin]
            lappend ys [[$inst getBBox] yMin]
        }
    }
    if {[llength $xs] == 0} {
        error "spare: no register port or BIST cell in the group"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend points [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

# FREE TRACKS
# A spare's pins are reached from M2, and every existing wire stays where it is, so a spare may only stand where M2
# is mostly free above it. Around each point the rows are cut into bins of four sites; a bin over which wires of
# other nets hold SPARE_BUSY_TRACKS or more of the row's M2 tracks gets a placement blockage while the spares are
# legalized, and the blockages go again after.

set window [um 25.0]
set bin_width [expr {4 * [[lindex [$block getRows] 0] getSpacing]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set busy_tracks $::env(SPARE_BUSY_TRACKS)
set m2 [[$db getTech] findLayer M2]

proc near_point {points window x1 y1 x2 y2} {
    foreach point $points {
        lassign $point px py
        if {$x2 >= $px - $window && $x1 <= $px + $window && $y2 >= $py - $window && $y1 <= $py + $window} {
            return 1
        }
    }
    return 0
}

set occupied {}
set track_wires {}
set shape [odb::dbShape]
set shapes_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $shapes_iterator begin $wire
    while {[$shapes_iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m2} {
            continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        if {![near_point $points $window $x1 $y1 $x2 $y2]} {
            continue
        }
        set track [expr {($y1 + $y2) / 2}]
        set row [expr {($track - [$core yMin]) / $row_height}]
        for {set bin [expr {$x1 / $bin_width}]} {$bin <= $x2 / $bin_width} {incr bin} {
            dict set occupied $row $bin $track 1
        }
        foreach key [lsort -unique [list [expr {$y1 / $row_height}] [expr {$y2 / $row_height}]]] {
            dict lappend track_wires $key [list $x1 $y1 $x2 $y2]
        }
    }
}

set busy_bins 0
set blockages {}
dict for {row bins} $occupied {
    set y1 [expr {[$core yMin] + $row * $row_height}]
    set start -1
    set last -2
    foreach bin [lsort -integer [dict keys $bins]] {
        if {[dict size [dict get $bins $bin]] < $busy_tracks} {
            continue
        }
        incr busy_bins
        if {$bin != $last + 1} {
            if {$start >= 0} {
                lappend blockages [odb::dbBlockage_create $block [expr {$start * $bin_width}] $y1 \
                    [expr {($last + 1) * $bin_width}] [expr {$y1 + $row_height}]]
            }
            set start $bin
        }
        set last $bin
    }
    if {$start >= 0} {
        lappend blockages [odb::dbBlockage_create $block [expr {$start * $bin_width}] $y1 \
            [expr {($last + 1) * $bin_width}] [expr {$y1 + $row_height}]]
    }
}
puts "spare: $busy_bins busy bins near the points, [llength $blockages] blockages"

# CELLS
# Every new cell starts at its cluster's point; legalizing moves only them, since every start cell is locked.

set new_cells {}
set cluster 0
foreach point $points {
    set prefix [format "spare_c%02d" $cluster]
    foreach {name master_name high} [concat $spare_mix [list tielo $tie_low_master {} tiehi $tie_high_master {}]] {
        set inst [odb::dbInst_create $block [master $db $master_name] ${prefix}_$name]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        lappend new_cells [list $cluster $inst $high]
    }
    incr cluster
}

# PIN ACCESS
# Each input of a spare and each tie output must have an M2 track across it that no other net's wire uses within
# 54 nm either side, room for a via and its landing, and a cell's own M2 shapes must keep clear of every other net's
# wire. A cell that has a pin without one is put back at its point,
# its site gets a blockage, and legalizing runs again for the cells that moved, up to forty rounds.

set m2_tracks {}
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $m2} {
        set m2_tracks [lsort -integer -unique [$grid getGridY]]
    }
}
set clearance 54

proc pin_reachable {iterm m2_tracks track_wires clearance row_height} {
    set box [$iterm getBBox]
    set key [expr {([$box yMin] + [$box yMax]) / 2 / $row_height}]
    set spans {}
    foreach k [list [expr {$key - 1}] $key [expr {$key + 1}]] {
        if {[dict exists $track_wires $k]} {
            lappend spans {*}[dict get $track_wires $k]
        }
    }
    foreach track $m2_tracks {
        if {$track < [$box yMin] || $track > [$box yMax]} {
            continue
        }
        set free 1
        foreach span $spans {
            lassign $span x1 y1 x2 y2
            if {$x2 >= [$box xMin] - $clearance && $x1 <= [$box xMax] + $clearance \
                    && $y2 > $track - 27 && $y1 < $track + 27} {
                set free 0
                break
            }
        }
        if {$free} {
            return 1
        }
    }
    return 0
}

# A master's own M2 shapes (pins and obstructions; of the spares only the scan flop has any), placed with the cell.
proc cell_m2_boxes {inst m2} {
    set master [$inst getMaster]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m2} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m2} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign [$inst getLocation] ox oy
    set width [$master getWidth]
    set height [$master getHeight]
    set placed {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        switch [$inst getOrient] {
            R0 { set b [list $x1 $y1 $x2 $y2] }
            MX { set b [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
            MY { set b [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
            R180 { set b [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
            default { error "spare: orientation [$inst getOrient] of [$inst getName]" }
        }
        lassign $b x1 y1 x2 y2
        lappend placed [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]
    }
    return $placed
}

proc cell_m2_clear {inst m2 track_wires row_height} {
    set spacing 27
    foreach box [cell_m2_boxes $inst $m2] {
        lassign $box bx1 by1 bx2 by2
        set key [expr {($by1 + $by2) / 2 / $row_height}]
        foreach k [list [expr {$key - 1}] $key [expr {$key + 1}]] {
            if {![dict exists $track_wires $k]} {
                continue
            }
            foreach span [dict get $track_wires $k] {
                lassign $span x1 y1 x2 y2
                if {$x2 > $bx1 - $spacing && $x1 < $bx2 + $spacing && $y2 > $by1 - $spacing && $y1 < $by2 + $spacing} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc blocked_cells {new_cells m2_tracks track_wires clearance row_height m2} {
    set blocked {}
    foreach entry $new_cells {
        set inst [lindex $entry 1]
        if {![cell_m2_clear $inst $m2 $track_wires $row_height]} {
            lappend blocked $entry
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set tie [string match {*_tie*} [$inst getName]]
            if {($tie && [$mterm getIoType] eq "OUTPUT") || (!$tie && [$mterm getIoType] eq "INPUT")} {
                if {![pin_reachable $iterm $m2_tracks $track_wires $clearance $row_height]} {
                    lappend blocked $entry
                    break
                }
            }
        }
    }
    return $blocked
}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
for {set round 1} {1} {incr round} {
    set blocked [blocked_cells $new_cells $m2_tracks $track_wires $clearance $row_height $m2]
    puts "spare: access round $round, [llength $blocked] cells with a pin out of reach"
    if {[llength $blocked] == 0} {
        break
    }
    if {$round == 40} {
        error "spare: cells with a pin out of reach after forty rounds: [lmap entry $blocked {[lindex $entry 1] getName}]"
    }
    foreach entry $new_cells {
        [lindex $entry 1] setPlacementStatus LOCKED
    }
    foreach entry $blocked {
        lassign $entry cluster inst
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}[lindex $points $cluster]
    }
    detailed_placement
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
foreach entry $new_cells {
    [lindex $entry 1] setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# SUPPLIES
# The level's own global connections join every new cell's VDD and VSS pins.

global_connect

# TIE NETS
# Each cluster has a low net from its TIELO and a high net from its TIEHI. Every input of a spare goes to one of them;
# outputs stay open.

set tie_nets {}
set all_tie_nets {}
for {set i 0} {$i < [llength $points]} {incr i} {
    set prefix [format "spare_c%02d" $i]
    foreach {kind tie pin} {lo tielo L hi tiehi H} {
        set net [odb::dbNet_create $block ${prefix}_$kind]
        [[$block findInst ${prefix}_$tie] findITerm $pin] connect $net
        dict set tie_nets $i $kind $net
        lappend all_tie_nets $net
    }
}
foreach entry $new_cells {
    lassign $entry cluster inst high
    if {[string match {*_tie*} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            set pin [[$iterm getMTerm] getName]
            set kind [expr {[lsearch -exact $high $pin] >= 0 ? "hi" : "lo"}]
            $iterm connect [dict get $tie_nets $cluster $kind]
        }
    }
}

# DONT TOUCH, LAST
# A dont_touch cell takes no new connection, and the global connections pass over it, so this comes after both.

foreach entry $new_cells {
    [lindex $entry 1] setDoNotTouch 1
}
foreach net $all_tie_nets {
    $net setDoNotTouch 1
}

# RESULTS
# The clusters' points, the new cells and the tie nets, for the later parts and the checks.

set out [open $build/spare_points.txt w]
set i 0
foreach point $points {
    puts $out [format "spare_c%02d %.3f %.3f" $i [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    incr i
}
close $out
set out [open $build/spare_tie_nets.txt w]
foreach net $all_tie_nets {
    puts $out [$net getName]
}
close $out
set out [open $build/spare_place_summary.txt w]
puts $out "clusters [llength $points]"
puts $out "cells_added [llength $new_cells]"
puts $out "tie_nets [llength $all_tie_nets]"
puts $out "leaf_master $leaf_master"
close $out

check_placement
write_db $build/spare_placed.odb
write_def $build/spare_placed.def
