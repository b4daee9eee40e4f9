# SPARE CHECK
# A level's final database against the plan for spare cells (specification, spare cells): the clusters counted by
# master, the largest distance to a cluster, every spare input on its own cluster's tie net, every new cell's supply
# pins on VDD and VSS, no spare output connected, no spare flop on a clock net or in a chain, and every new cell
# dont_touch. Writes a report of pass and FAIL lines and stops with an error on any FAIL.

set level $::env(SPARE_LEVEL)
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set report [open $::env(SPARE_REPORT) w]
set failures 0

proc result {good text} {
    global report failures
    if {$good} {
        puts $report "pass $text"
    } else {
        puts $report "FAIL $text"
        incr failures
    }
}

# THE PLAN
# Every cluster: the fourteen spares, one spare clock buffer of the level's leaf master, one TIELO and one TIEHI.

set mix {
    INVx2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 3 AOI22x1_ASAP7_75t_R 1
    OAI221xp5_ASAP7_75t_R 1 AOI221x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
    TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
}
set leaf_masters {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        dict incr leaf_masters [[$inst getMaster] getName]
    }
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
dict incr mix $leaf_master
set per_cluster 0
dict for {master count} $mix {
    incr per_cluster $count
}

# CLUSTERS BY MASTER

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
result [expr {[dict size $clusters] == $::env(SPARE_CLUSTERS)}] \
    "clusters: [dict size $clusters] of $::env(SPARE_CLUSTERS)"
set wrong_mix {}
set clock_buffers_wrong {}
dict for {cluster cells} $clusters {
    set counts {}
    foreach inst $cells {
        dict incr counts [[$inst getMaster] getName]
    }
    set expected [lsort -stride 2 $mix]
    if {[lsort -stride 2 $counts] ne $expected} {
        lappend wrong_mix $cluster
    }
    set buffers [llength [lsearch -all -exact [lmap inst $cells {[$inst getMaster] getName}] $leaf_master]]
    if {$buffers != 1} {
        lappend clock_buffers_wrong $cluster
    }
}
result [expr {[llength $wrong_mix] == 0}] \
    "every cluster holds the mix, $per_cluster cells ([llength $wrong_mix] clusters differ: [lrange $wrong_mix 0 4])"
result [expr {[llength $clock_buffers_wrong] == 0}] \
    "one spare clock buffer $leaf_master a cluster ([llength $clock_buffers_wrong] clusters differ: [lrange $clock_buffers_wrong 0 4])"
set total 0
dict for {cluster cells} $clusters {
    incr total [llength $cells]
}
puts $report "figure cells_added $total"

# DISTANCE
# Each cluster stands at the mean place of its cells' centres. Partition: from every standard-cell site, taken at
# each micron along the rows. Group: from the centre of every top standard cell that is neither spare, fill nor tap.

set centres {}
dict for {cluster cells} $clusters {
    set sx 0
    set sy 0
    foreach inst $cells {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}

proc nearest {centres x y} {
    set best Inf
    foreach centre $centres {
        lassign $centre cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

# Each cluster's box, the bounds of its cells, in um, for the DRC coverage of the clusters.
set boxes [open $::env(SPARE_BOXES) w]
puts $boxes "# cluster x0_um y0_um x1_um y1_um"
dict for {cluster cells} $clusters {
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $cluster [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
close $boxes

set worst 0
set worst_at {}
set step [ord::microns_to_dbu 1.0]
if {[llength $centres] > 0} {
    if {$level eq "subcarrier_eq"} {
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
                set d [nearest $centres $x $y]
                if {$d > $worst} {
                    set worst $d
                    set worst_at [list $x $y]
                }
            }
        }
        set from "standard-cell site"
    } else {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isFiller] || [$master getType] ne "CORE" || [string match spare_c* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set d [nearest $centres $x $y]
            if {$d > $worst} {
                set worst $d
                set worst_at [list $x $y]
            }
        }
        set from "top standard cell"
    }
}
set worst_um [ord::dbu_to_microns [expr {round($worst)}]]
result [expr {[llength $centres] > 0 && $worst_um <= $::env(SPARE_DISTANCE_UM)}] \
    [format "largest distance from a %s to a cluster %.1f um (at %.1f %.1f), limit %s um" $from $worst_um \
        [ord::dbu_to_microns [expr {round([lindex $worst_at 0])}]] \
        [ord::dbu_to_microns [expr {round([lindex $worst_at 1])}]] $::env(SPARE_DISTANCE_UM)]
puts $report [format "figure largest_distance_um %.1f" $worst_um]

# CONNECTIONS
# Inputs on the cluster's own tie nets, outputs open, supplies on VDD and VSS, flops off every clock net, and each
# tie net within its cluster.

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set off_tie {}
set connected_outputs {}
set open_supplies {}
set clocked_flops {}
set not_kept {}
set leaving_ties {}
dict for {cluster cells} $clusters {
    foreach inst $cells {
        set name [$inst getName]
        set tie [regexp {_tie(lo|hi)$} $name]
        if {![$inst isDoNotTouch]} {
            lappend not_kept $name
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            set pin "$name/[$mterm getName]"
            switch [$mterm getSigType] {
                POWER {
                    if {$net eq "NULL" || [$net getName] ne "VDD"} {
                        lappend open_supplies $pin
                    }
                    continue
                }
                GROUND {
                    if {$net eq "NULL" || [$net getName] ne "VSS"} {
                        lappend open_supplies $pin
                    }
                    continue
                }
            }
            if {$tie} {
                if {$net eq "NULL"} {
                    lappend off_tie $pin
                    continue
                }
                foreach other [$net getITerms] {
                    if {![string match ${cluster}_* [[$other getInst] getName]]} {
                        lappend leaving_ties "[$net getName] reaches [[$other getInst] getName]"
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend leaving_ties "[$net getName] reaches a port"
                }
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || [tie_driver $net] ni [list ${cluster}_tielo ${cluster}_tiehi]} {
                    lappend off_tie $pin
                }
                if {[$mterm getSigType] eq "CLOCK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    lappend clocked_flops $pin
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend connected_outputs $pin
            }
        }
    }
}
result [expr {[llength $off_tie] == 0}] \
    "every spare input on its own cluster's tie net ([llength $off_tie] not: [lrange $off_tie 0 4])"
result [expr {[llength $leaving_ties] == 0}] \
    "no tie net leaves its cluster ([llength $leaving_ties] do: [lrange $leaving_ties 0 4])"
result [expr {[llength $open_supplies] == 0}] \
    "every new cell's supply pins on VDD and VSS ([llength $open_supplies] not: [lrange $open_supplies 0 4])"
result [expr {[llength $connected_outputs] == 0}] \
    "no spare output connected ([llength $connected_outputs] are: [lrange $connected_outputs 0 4])"
result [expr {[llength $clocked_flops] == 0}] \
    "no spare clock pin on a clock net ([llength $clocked_flops] are: [lrange $clocked_flops 0 4])"
result [expr {[llength $not_kept] == 0}] \
    "every new cell dont_touch ([llength $not_kept] not: [lrange $not_kept 0 4])"

# CHAINS
# No spare flop in the level's chain description.

set file [open $::env(SPARE_CHAINS)]
set chained {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^cell \d+ \d+ (spare_c\S+)} $line -> name]} {
        lappend chained $name
    }
}
close $file
result [expr {[llength $chained] == 0}] "no spare flop in a chain ([llength $chained] are: [lrange $chained 0 4])"

close $report
if {$failures > 0} {
    error "spare check: $failures items fail, see $::env(SPARE_REPORT)"
}
puts "spare check: all items pass"
