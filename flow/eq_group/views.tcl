set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
file mkdir $views $work

# LIBRARIES
# One corner a session, the partition through its view of the same corner. With several corners loaded, the fast
# view would get the slow corner's clock-to-output and hide hold misses at the chip.

source flow/cell_libraries.tcl
foreach library [cell_libraries $platform/lib/NLDM $corner] {
    read_liberty $library
}
read_liberty $::env(FLOW_BLOCK_VIEWS)/subcarrier_eq_$corner.lib

read_db $build/route.odb

# CONSTRAINTS
# Functional mode, without the set_driving_cell lines. The driver of the clock port would otherwise count into every
# arc of the view, and the chip adds its own drivers anyway.

set source [open $build/synth/eq_group.sdc]
set view_sdc [open $work/eq_group_views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $work/eq_group_views_$corner.sdc

# PARASITICS
# The hand-off's own extraction, so that the view and the SPEF agree.

set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_PARASITICS)

# TIMING VIEW

write_timing_model -library_name eq_group_$corner -cell_name eq_group $views/eq_group_$corner.lib

# ABSTRACT
# The LEF does not depend on the corner, so only the slow session writes it. Every layer in use is blocked over the
# whole outline, and the supply pins keep their M9 straps, on which the bumps land. The abstract is then read back,
# and each supply pin must have exactly one M9 shape for each routed M9 strap of its net.

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/eq_group.lef
    read_lef $views/eq_group.lef
    set block [ord::get_db_block]
    set abstract [[ord::get_db] findMaster eq_group]
    foreach net {VDD VSS} {
        set straps 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    incr straps
                }
            }
        }
        set pin_shapes 0
        foreach mpin [[$abstract findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                    incr pin_shapes
                }
            }
        }
        puts "abstract: $net has $pin_shapes M9 pin shapes for $straps M9 straps"
        if {$straps == 0 || $pin_shapes != $straps} {
            file delete $views/eq_group.lef
            error "abstract: $net has $pin_shapes M9 pin shapes for $straps M9 straps"
        }
    }
}
