# SPARE CHECK
# A level's final database against the plan for spare cells (specification, spare cells): the clusters counted by
# master, the largest distance to a cluster, every spare input on its own cluster's tie net, every new cell's supply
# pins on VDD and VSS, no spare output connected, no spare flop on a clock net or in a chain, and every new cell
# dont_touch. Writes a report of pass and FAIL lines and stops with an error on any FAIL.
#
# After a change that used spares (specification, release 1.3), SPARE_USED names the used-spare list, SPARE_MAPPING
# the specification's mapping and SPARE_TAPS the change's tap nets. The spares on the list are then held to the
# mapping, and every other spare to the rules above.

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

# USED SPARES
# The list, the mapping and the taps, each a line of fields with # comments. Names are taken as written, since
# instance names hold backslashes that a Tcl list would drop.

proc fields {path} {
    set lines {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] > 0 && ![string match "#*" [lindex $words 0]]} {
            lappend lines $words
        }
    }
    close $file
    return $lines
}

set listed {}
set mapping {}
set taps {}
set list_faults {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    foreach line [fields $::env(SPARE_TAPS)] {
        if {[llength $line] != 2} {
            error "spare check: unread tap line: $line"
        }
        dict set taps [lindex $line 0] [lindex $line 1]
    }
    foreach line [fields $::env(SPARE_MAPPING)] {
        if {[llength $line] != 4} {
            error "spare check: unread mapping line: $line"
        }
        lassign $line spare function pin net
        dict set mapping $spare $pin [list $function $net]
    }
    foreach line [fields $::env(SPARE_USED)] {
        if {[llength $line] != 5} {
            error "spare check: unread used-spare line: $line"
        }
        lassign $line name master function pin net
        if {[dict exists $listed $name $pin]} {
            lappend list_faults "$name/$pin listed twice"
        }
        dict set listed $name $pin [list $master $function $net]
    }
    if {[dict size $listed] == 0} {
        error "spare check: $::env(SPARE_USED) lists no used spare"
    }
}
set used [dict keys $listed]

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
            if {[dict exists $listed $name]} {
                continue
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

# USED SPARES AGAINST THE MAPPING
# Each used spare is one spare of the mapping in its own cluster, each mapping spare is used once, and every signal
# pin is on its mapped net in the database and in the list. A tap resolves through the tap list, a new net by its
# name, and a tie to the output net of the used spare's own TIELO or TIEHI.

proc output_net {inst} {
    if {$inst eq "NULL"} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc mapped_net {cluster spec} {
    global block taps
    switch -glob -- $spec {
        tap:* {
            set role [string range $spec 4 end]
            return [expr {[dict exists $taps $role] ? [dict get $taps $role] : ""}]
        }
        new:* {
            return [string range $spec 4 end]
        }
        tie:low - tie:high {
            set net [output_net [$block findInst ${cluster}_tie[expr {$spec eq "tie:low" ? "lo" : "hi"}]]]
            return [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return ""
}

if {[llength $used] > 0} {
    set spare_uses {}
    set used_flops {}
    set pin_faults {}
    set clock_faults {}
    foreach name $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(spare_c\d+)_(.+)$} $name -> cluster spare] ||
            ![dict exists $clusters $cluster]} {
            lappend list_faults "$name is no spare"
            continue
        }
        if {![dict exists $mapping $spare]} {
            lappend list_faults "$name is no spare of the mapping"
            continue
        }
        dict lappend spare_uses $spare $name
        set master [[$inst getMaster] getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            lappend pins $pin
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend used_flops $inst
            }
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "none" : [$net getName]}]
            if {![dict exists $mapping $spare $pin]} {
                lappend pin_faults "$name/$pin not in the mapping"
                continue
            }
            lassign [dict get $mapping $spare $pin] function spec
            set expected [mapped_net $cluster $spec]
            if {$expected eq ""} {
                lappend pin_faults "$name/$pin: $spec resolves to no net"
            } elseif {$actual ne $expected} {
                lappend pin_faults "$name/$pin on $actual, mapped $spec $expected"
            }
            if {![dict exists $listed $name $pin]} {
                lappend list_faults "$name/$pin not listed"
                continue
            }
            lassign [dict get $listed $name $pin] listed_master listed_function listed_net
            if {$listed_master ne $master || $listed_function ne $function || $listed_net ne $actual} {
                lappend list_faults "$name/$pin listed as $listed_master $listed_function $listed_net,\
                    the database has $master on $actual and the mapping $function"
            }
        }
        foreach pin [dict keys [dict get $mapping $spare]] {
            if {$pin ni $pins} {
                lappend pin_faults "$name has no pin $pin"
            }
        }
        foreach pin [dict keys [dict get $listed $name]] {
            if {$pin ni $pins} {
                lappend list_faults "$name/$pin listed but no signal pin"
            }
        }
    }
    foreach spare [dict keys $mapping] {
        if {![dict exists $spare_uses $spare] || [llength [dict get $spare_uses $spare]] != 1} {
            lappend list_faults "mapping spare $spare used\
                [expr {[dict exists $spare_uses $spare] ? [llength [dict get $spare_uses $spare]] : 0}] times"
        }
    }

    # A used flop takes its clock from its own cluster's spare clock buffer, which is fed from a clock net.
    foreach flop $used_flops {
        regexp {^(spare_c\d+)_} [$flop getName] -> cluster
        set buffer [$block findInst ${cluster}_clkbuf]
        set clock_pin [lindex [lmap iterm [$flop getITerms] \
            {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}] 0]
        set clock [$clock_pin getNet]
        if {$clock eq "NULL" || $buffer eq "NULL" || $clock ne [output_net $buffer]} {
            lappend clock_faults \
                "[$flop getName]/[[$clock_pin getMTerm] getName] not on the output of ${cluster}_clkbuf"
            continue
        }
        set feed [[$buffer findITerm A] getNet]
        if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
            lappend clock_faults "${cluster}_clkbuf/A on no clock net"
        }
    }

    puts $report "figure spares_used [llength $used]"
    result [expr {[llength $list_faults] == 0}] \
        "the used-spare list agrees with the mapping and the database, [llength $used] spares\
        ([llength $list_faults] faults: [lrange $list_faults 0 4])"
    result [expr {[llength $pin_faults] == 0}] \
        "every used spare's pins on their mapped nets ([llength $pin_faults] not: [lrange $pin_faults 0 4])"
    result [expr {[llength $clock_faults] == 0}] \
        "every used flop clocked by its cluster's spare clock buffer, fed from a clock net\
        ([llength $used_flops] flops, [llength $clock_faults] faults: [lrange $clock_faults 0 4])"
}

# CHAINS
# No unused spare flop in the level's chain description. A used flop stands in it exactly once, and at that place
# its SI is on the previous cell's scan output net and its scan output net reaches the next cell's SI. At either end
# of a chain the port is followed through the buffers in between.

set file [open $::env(SPARE_CHAINS)]
set chained {}
set chain_cells {}
set chain_ports {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) \S+ (\S+) (\S+) } $line -> chain input output]} {
        dict set chain_ports $chain [list $input $output]
    }
    if {[regexp {^cell (\d+) (\d+) (\S+) (\S+) } $line -> chain position name pin]} {
        dict set chain_cells $chain $position [list $name $pin]
        if {[string match spare_c* $name]} {
            lappend chained $name
        }
    }
}
close $file
set unused_chained [lmap name $chained {expr {$name in $used ? [continue] : $name}}]
result [expr {[llength $unused_chained] == 0}] "no [expr {[llength $used] > 0 ? "unused " : ""}]spare flop in a chain\
    ([llength $unused_chained] are: [lrange $unused_chained 0 4])"

proc through_buffers {net} {
    for {set step 0} {$net ne "NULL" && $step < 8} {incr step} {
        set driver [lindex [lmap iterm [$net getITerms] \
            {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq ""} {
            return $net
        }
        set inputs [lmap iterm [$driver getITerms] \
            {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return $net
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
}

if {[llength $used] > 0} {
    set place_faults {}
    foreach flop $used_flops {
        set name [$flop getName]
        set places {}
        dict for {chain cells} $chain_cells {
            dict for {position cell} $cells {
                if {[lindex $cell 0] eq $name} {
                    lappend places [list $chain $position [lindex $cell 1]]
                }
            }
        }
        if {[llength $places] != 1} {
            lappend place_faults "$name in the chain description [llength $places] times"
            continue
        }
        lassign [lindex $places 0] chain position scan_pin
        lassign [dict get $chain_ports $chain] input output
        set scan_in [[$flop findITerm SI] getNet]
        set scan_out [[$flop findITerm $scan_pin] getNet]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            lappend place_faults "$name/SI or $name/$scan_pin open"
            continue
        }
        if {[dict exists $chain_cells $chain [expr {$position - 1}]]} {
            lassign [dict get $chain_cells $chain [expr {$position - 1}]] previous previous_pin
            set previous_inst [$block findInst $previous]
            set from [expr {$previous_inst eq "NULL" ? "NULL" : [[$previous_inst findITerm $previous_pin] getNet]}]
        } else {
            set previous $input
            set from [port_net $input]
            set scan_in [through_buffers $scan_in]
        }
        if {$from ne $scan_in} {
            lappend place_faults "$name/SI not on the scan output of $previous, chain $chain position $position"
        }
        if {[dict exists $chain_cells $chain [expr {$position + 1}]]} {
            set next [lindex [dict get $chain_cells $chain [expr {$position + 1}]] 0]
            set next_inst [$block findInst $next]
            set to [expr {$next_inst eq "NULL" ? "NULL" : [[$next_inst findITerm SI] getNet]}]
        } else {
            set next $output
            set to [through_buffers [port_net $output]]
        }
        if {$to ne $scan_out} {
            lappend place_faults "$name/$scan_pin does not reach $next, chain $chain position $position"
        }
    }
    result [expr {[llength $place_faults] == 0}] \
        "every used flop in a chain at the place that its SI and scan output connect\
        ([llength $place_faults] faults: [lrange $place_faults 0 4])"
}

close $report
if {$failures > 0} {
    error "spare check: $failures items fail, see $::env(SPARE_REPORT)"
}
puts "spare check: all items pass"
