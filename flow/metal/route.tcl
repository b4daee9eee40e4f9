# METAL-ONLY STAGE, PART 2: NEW WIRING WITH EVERY OLD WIRE HELD
# Scratch sessions, in two passes. Every net keeps its wiring as special wiring, shape for shape, so that the router
# moves none of it, except the new nets and the nets whose old wiring served only pins that they lost, which are
# routed whole. For each pin that a net with old wiring gained, a branch net joins it to the net's nearest old pin.
# The signal pass reads part 1's DEF and routes the signal nets on M2 and M3; the clock pass reads its DEF, holds
# that wiring too, and routes the clock nets on the clock layers M4 and M5.

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set pass $::env(METAL_ROUTE_PASS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(METAL_MACRO_LEFS) {
    read_lef $lef
}
read_def [expr {$pass eq "signal" ? "$build/metal_connected.def" : "$build/metal_scratch_signal.def"}]

set block [ord::get_db_block]

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {$pass eq "signal"} {
    # STUBS
    # A net that lost a pin is held as part 3 will leave it, its old wiring less the stub (flow/metal/splice.py), so that
    # the freed pins can be reached.

    set tech [[ord::get_db] getTech]
    proc encode {net net_paths} {
        global tech
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach path $net_paths {
            lassign $path layer items
            $encoder newPath [$tech findLayer $layer] ROUTED
            foreach item $items {
                switch [lindex $item 0] {
                    p { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                    via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
                    rect { $encoder addRect {*}[lrange $item 1 4] }
                }
            }
        }
        $encoder end
    }
    source $build/metal_kept.tcl
    dict for {name kept_paths} $metal_kept {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        encode $net $kept_paths
    }

    set routed {}
    set branches {}
    set file [open $build/metal_changes.txt]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        lassign $line name kind gained lost
        set net [$block findNet $name]
        switch $kind {
            new {
                dict set routed $name $name
            }
            whole {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                dict set routed $name $name
            }
            branch {
                dict set branches $name $gained
            }
            stub {
                if {$name in $metal_whole} {
                    odb::dbWire_destroy [$net getWire]
                    dict set routed $name $name
                }
            }
            default { error "metal: change kind $kind of $name not understood" }
        }
    }
    close $file

    # BRANCH NETS
    # Each gained pin and the old pin nearest it move to a net of their own for this session.

    # Old pins that an earlier attempt found shut in are not taken again.
    set excluded {}
    if {[file exists $build/metal_anchor_exclude.txt]} {
        set excluded [split [string trim [read [set file [open $build/metal_anchor_exclude.txt]]]] "\n"]
        close $file
    }

    set count 0
    set anchors {}
    set branch_anchor {}
    set branch_file [open $build/metal_branches.txt w]
    puts $branch_file "# branch net, net, gained pin, old pin"
    dict for {name gained} $branches {
        set net [$block findNet $name]
        foreach pin $gained {
            set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
            lassign [center $iterm] x y
            set anchor ""
            foreach other [$net getITerms] {
                if {[pin_name $other] in $gained || [pin_name $other] in $excluded} {
                    continue
                }
                lassign [center $other] ox oy
                set d [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$anchor eq "" || $d < $anchor_distance} {
                    set anchor $other
                    set anchor_distance $d
                }
            }
            if {$anchor eq ""} {
                error "metal: $name has no old pin to branch from"
            }
            set branch_name metal_branch_[incr count]
            set branch [odb::dbNet_create $block $branch_name]
            $branch setSigType [$net getSigType]
            set anchor_name [pin_name $anchor]
            $iterm disconnect
            $iterm connect $branch
            $anchor disconnect
            $anchor connect $branch
            dict set routed $branch_name $name
            dict lappend anchors $name [$anchor getBBox]
            dict set branch_anchor $branch_name $anchor_name
            puts $branch_file "$branch_name $name $pin $anchor_name"
        }
    }
    close $branch_file

    # The clock nets wait for the clock pass.
    set clock_file [open $build/metal_routed_clock.txt w]
    dict for {name net} $routed {
        if {[[$block findNet $name] getSigType] eq "CLOCK"} {
            [$block findNet $name] setSpecial
            puts $clock_file "$name $net"
            dict unset routed $name
        }
    }
    close $clock_file
} else {
    set routed {}
    set file [open $build/metal_routed_clock.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line name net
        dict set routed $name $net
        [$block findNet $name] clearSpecial
    }
    close $file
    set anchors {}
    set branch_anchor {}
    set file [open $build/metal_branches.txt]
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            dict set branch_anchor [lindex $line 0] [lindex $line 3]
        }
    }
    close $file
}

# HELD NETS
# Each wire segment and via of every other net becomes a special box of the same layer and extent, or the same via at
# the same place, and the net is made special.

# The old via and M1 shapes on a branch's old pin are left out of the held wiring, so that the branch can reach the
# pin; the old wire's other shapes still hold the router off it. Part 3's rule check sees the two together.
proc at_anchor {shape boxes} {
    foreach box $boxes {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[[[$shape getTechVia] getBottomLayer] getName] eq "M1" && $x >= [$box xMin] && $x <= [$box xMax] &&
                $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        } elseif {[[$shape getTechLayer] getName] eq "M1" && [$shape xMax] >= [$box xMin] &&
                  [$shape xMin] <= [$box xMax] && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set shape [odb::dbShape]
set shapes_iterator [odb::dbWireShapeItr]
set held 0
set carved 0
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set pin_boxes [expr {[dict exists $anchors [$net getName]] ? [dict get $anchors [$net getName]] : {}}]
        $shapes_iterator begin $wire
        while {[$shapes_iterator next $shape]} {
            if {[at_anchor $shape $pin_boxes]} {
                incr carved
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "metal: a block via in the wiring of [$net getName]"
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal: [dict size $routed] nets to route, $held held as special wiring, $carved shapes left out at old pins"

# ROUTE

# The clock nets keep to M4 and M5 of the clock layers, so that M6, which holds most of the trunks, stays as it was.
set_routing_layers -signal M2-M3 -clock M4-M5
global_route -congestion_report_file $build/metal_congestion_$pass.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/metal_route_drc.rpt -verbose 1 -bottom_routing_layer M2 \
    -top_routing_layer [expr {$pass eq "signal" ? "M3" : "M5"}]
set_thread_count $::env(FLOW_THREADS)

set unrouted {}
dict for {name _} $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "metal: nets left without wiring: $unrouted"
}
# A rule broken between new wiring and another net of the layout stops the attempt; a branch in it names its old pin
# as shut in, so that the next attempt branches from another. Between a branch and its own net, or within one net,
# the shapes merge in part 3, and between two held nets only the old pins' left-out shapes differ from the layout.
set owner $routed
set shut_in {}
set foreign {}
set file [open $build/metal_route_drc.rpt]
set sources {}
set type ""
foreach line [split [read $file] "\n"] {
    regexp {violation type: (.*)} $line -> type
    if {![regexp {srcs:(.*)} $line -> sources]} {
        continue
    }
    set nets {}
    set new_wiring 0
    foreach source $sources {
        if {[regexp {^net:(.*)} $source -> name]} {
            lappend nets [expr {[dict exists $owner $name] ? [dict get $owner $name] : $name}]
            if {[dict exists $owner $name]} {
                set new_wiring 1
            }
        }
    }
    if {!$new_wiring} {
        continue
    }
    # Within one net, overlaps and small pieces merge; an end-of-line or spacing rule between a branch and its own
    # old wiring stays broken.
    if {[llength [lsort -unique $nets]] < 2 && $type in {Short {Min Area}}} {
        continue
    }
    set named 0
    foreach source $sources {
        if {[regexp {^net:(metal_branch_\d+)$} $source -> name]} {
            dict set shut_in [dict get $branch_anchor $name] 1
            set named 1
        }
    }
    if {!$named} {
        lappend foreign $line
    }
}
close $file
if {[llength $foreign] > 0} {
    error "metal: rules broken between new wiring and held nets: [lrange $foreign 0 4]"
}
if {[dict size $shut_in] > 0} {
    set file [open $build/metal_shut_in.txt w]
    puts $file [join [dict keys $shut_in] "\n"]
    close $file
    error "metal: rules broken at the old pins [dict keys $shut_in]"
}

set file [open $build/metal_routed_$pass.txt w]
dict for {name net} $routed {
    puts $file "$name $net"
}
close $file

write_def $build/metal_scratch_$pass.def
