# SPARE STAGE, PART 3: WIRING SPLICED, FILL, DATABASE
# Part 1's database takes the tie nets' wiring from the scratch session, and nothing else: every other net keeps the
# wiring that it had in release 1.1. Then fill, the supply connections of the fill, and the level's routed database
# with the list of its spare cells.

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set level $::env(SPARE_LEVEL)

read_db $build/spare_placed.odb
set block [ord::get_db_block]

# Every net's wiring before the splice, to show after it that only the tie nets changed.
proc wiring {block} {
    set result {}
    set shape [odb::dbShape]
    set shapes_iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes {}
        $shapes_iterator begin $wire
        while {[$shapes_iterator next $shape]} {
            if {[$shape isVia]} {
                lappend shapes [[$shape getTechVia] getName] {*}[$shape getViaXY]
            } else {
                lappend shapes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        dict set result [$net getName] $shapes
    }
    return $result
}
set before [wiring $block]

# Each tie net's wire, path by path, as the scratch session routed it (flow/spare/splice.py).
source $build/spare_tie_wiring.tcl
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
foreach {name net_paths} $spare_wiring {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "spare: tie net $name is missing or already wired"
    }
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

set tie_nets [split [string trim [read [set file [open $build/spare_tie_nets.txt]]]] "\n"]
close $file
set after [wiring $block]
set changed {}
dict for {name data} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $data} {
        lappend changed $name
    }
}
dict for {name data} $before {
    if {![dict exists $after $name]} {
        lappend changed $name
    }
}
set unexpected [lsort [lmap name $changed {expr {$name in $tie_nets ? [continue] : $name}}]]
set missing [lsort [lmap name $tie_nets {expr {[dict exists $after $name] ? [continue] : $name}}]]
if {[llength $unexpected] > 0 || [llength $missing] > 0} {
    error "spare: the splice changed other nets ([lrange $unexpected 0 9]) or left tie nets unrouted ([lrange $missing 0 9])"
}
puts "spare: [llength $changed] tie nets wired, no other net changed"

# The tie nets and the new cells stay dont_touch, as part 1 set them.
foreach name $tie_nets {
    if {![[$block findNet $name] isDoNotTouch]} {
        error "spare: tie net $name is not dont_touch"
    }
}

# FILL
# The level's fillers, as its route stage places them.

if {$level eq "subcarrier_eq"} {
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
} else {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
global_connect
check_placement

# CHECKS
# The wiring of every net is whole, and the router finds no rule broken anywhere in the layout (a hook of the
# router's own checks, which stops the stage on either).

source $::env(LAYOUT_CHECK_HOOK)

# SPARE LIST
# Instance, master, place of its lower left corner in um, and cluster, for the hand-off.

set out [open $build/spare_cells.txt w]
puts $out "# instance master x_um y_um orientation cluster"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $cluster]
    }
}
close $out

write_db $build/route.odb
if {$level eq "eq_group"} {
    file mkdir $build/final
    write_def $build/final/eq_group.def
}
