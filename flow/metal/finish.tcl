# METAL-ONLY STAGE, PART 3: WIRING SPLICED, CHECKS, DATABASE
# Part 1's database takes its new wiring from the scratch session: new nets and nets routed whole get their wire, a
# net that lost a pin keeps its old wiring less the stub, and each branch is added to its net's old wire, which is
# not rebuilt. Every other net keeps its wiring exactly. Then the router's own checks, timing on the extracted
# wires, and the level's routed database. Fill stays as it was, since no cell moves.

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
read_db $build/metal_connected.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Every net's wiring, shape by shape.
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
                lappend shapes [list [[$shape getTechVia] getName] {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]]
            }
        }
        dict set result [$net getName] [lsort $shapes]
    }
    return $result
}
set before [wiring $block]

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
source $build/metal_wiring.tcl

set kinds {}
set file [open $build/metal_changes.txt]
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        dict set kinds [lindex $line 0] [lindex $line 1]
    }
}
close $file
foreach name $metal_whole {
    dict set kinds $name whole
}

# STUBS
# A net that lost a pin gets its old wiring back less the stubs, segment by segment.

dict for {name kept_paths} $metal_kept {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    encode $net $kept_paths
}

# NEW WIRING
# A new net or a net routed whole takes the wire as routed; a branch is built on a net of its own and then appended
# to its net's wire, so that the old wire's shapes stay as they were.

foreach {routed name net_paths} $metal_wiring {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    if {$routed eq $name} {
        if {[$net getWire] ne "NULL"} {
            if {[dict get $kinds $name] ne "whole"} {
                error "metal: $name already has wiring"
            }
            odb::dbWire_destroy [$net getWire]
        }
        encode $net $net_paths
    } else {
        set branch [odb::dbNet_create $block $routed]
        encode $branch $net_paths
        [$net getWire] append [$branch getWire]
        odb::dbNet_destroy $branch
    }
}

# WHAT CHANGED
# Only the listed nets may differ. A branch net keeps every old shape, a net that lost a pin keeps the rest of them.

set after [wiring $block]
set changed {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$old eq $new} {
        continue
    }
    if {![dict exists $kinds $name]} {
        error "metal: the splice changed the wiring of $name, which is not a changed net"
    }
    set added [lmap shape $new {expr {$shape in $old ? [continue] : $shape}}]
    set removed [lmap shape $old {expr {$shape in $new ? [continue] : $shape}}]
    set kind [dict get $kinds $name]
    if {$kind eq "branch" && ![dict exists $metal_kept $name] && [llength $removed] > 0} {
        error "metal: branch net $name lost [llength $removed] old shapes"
    }
    if {$kind eq "stub" && [llength $added] > 0} {
        error "metal: $name gained shapes where it only lost pins"
    }
    lappend changed [list $name $kind [llength $added] [llength $removed]]
}
set unchanged [lmap name [dict keys $kinds] {expr {[lsearch -index 0 $changed $name] >= 0 ? [continue] : $name}}]
if {[llength $unchanged] > 0} {
    error "metal: changed nets whose wiring did not change: $unchanged"
}
set file [open $build/metal_nets.txt w]
puts $file "# net kind shapes_added shapes_removed"
foreach line $changed {
    puts $file [join $line " "]
}
close $file
puts "metal: [llength $changed] nets changed, every other net as it was"

# Layers whose shapes changed, from the old and the new wiring of every changed net.
set layers {}
foreach name [dict keys $kinds] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    foreach shape [concat [lmap s $new {expr {$s in $old ? [continue] : $s}}] \
                       [lmap s $old {expr {$s in $new ? [continue] : $s}}]] {
        set layer [lindex $shape 0]
        set via [$tech findVia $layer]
        if {$via ne "NULL"} {
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers $layer 1
        }
    }
}
set file [open $build/metal_layers.txt w]
puts $file [lsort [dict keys $layers]]
close $file

# CHECKS
# No cell changed: every instance keeps its master, place, orientation and status, and none came or went.

set start_cells {}
set file [open $build/metal_cells_before.txt]
foreach line [split [string trim [read $file]] "\n"] {
    dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $file
set cell_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        lappend cell_faults $name
    }
}
if {[llength $cell_faults] > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal: cells changed: [lrange $cell_faults 0 9]"
}
puts "metal: [dict size $start_cells] cells, none added, removed, moved or resized"

# The router's own checks of wiring and rules over the whole layout (a hook, which stops the stage on either). A rule
# broken within one branched net, at the old pin that the branch starts from, names that pin as shut in, so that the
# stage can branch from another.
if {[catch {source $::env(LAYOUT_CHECK_HOOK)} message]} {
    set branch_anchor {}
    set file [open $build/metal_branches.txt]
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            dict lappend branch_anchor [lindex $line 1] [lindex $line 3]
        }
    }
    close $file
    set shut_in {}
    set file [open $build/layout_checks_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {srcs:\s*net:(\S+)\s*$} $line -> name] && [dict exists $branch_anchor $name]} {
            lappend shut_in {*}[dict get $branch_anchor $name]
        }
    }
    close $file
    if {[llength $shut_in] > 0} {
        set file [open $build/metal_shut_in.txt w]
        puts $file [join [lsort -unique $shut_in] "\n"]
        close $file
    }
    error $message
}

write_db $build/route.odb
