# SPARE STAGE, PART 2: THE TIE NETS ROUTED WITH EVERY OTHER WIRE HELD
# A scratch session reads part 1's DEF. Every net but the tie nets becomes special wiring, shape for shape, so that
# the router takes it as fixed metal and moves none of it. The tie nets are routed on M2 and M3 only, below the
# layers that the level holds as they were, and their wiring is written out for part 3 to splice into the layout.

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SPARE_MACRO_LEFS) {
    read_lef $lef
}
read_def $build/spare_placed.def

set block [ord::get_db_block]
set tie_nets {}
set file [open $build/spare_tie_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set tie_nets $name 1
}
close $file

# HELD NETS
# Each wire segment and via of a held net becomes a special box of the same layer and extent, or the same via at the
# same place, and the net is made special.

set shape [odb::dbShape]
set shapes_iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[dict exists $tie_nets [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        incr held
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes_iterator begin $wire
    while {[$shapes_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "spare: a block via in the wiring of [$net getName]"
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "spare: $held nets held as special wiring, $boxes shapes"

# ROUTE
# Only the tie nets are left to route. They keep to M2 and M3.

set_routing_layers -signal M2-M3
global_route -congestion_report_file $build/spare_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/spare_route_drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M3

# A route that ends with violations goes on from its own wires in a further call, up to three times.
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
for {set call 1} {$call <= 3 && [route_violations $build/spare_route_drc.rpt] > 0} {incr call} {
    puts "spare: [route_violations $build/spare_route_drc.rpt] violations left, routing call [expr {$call + 1}]"
    detailed_route -output_drc $build/spare_route_drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M3
}
set_thread_count $::env(FLOW_THREADS)

set unrouted {}
dict for {name _} $tie_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "spare: tie nets left without wiring: $unrouted"
}

write_def $build/spare_scratch.def
