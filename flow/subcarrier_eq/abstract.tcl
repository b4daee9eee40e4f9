set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set views [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : "$build/views"}]
file mkdir $views

# LIBRARIES
# One corner a session. With several corners loaded, every view gets the slow corner's clock-to-output, which would
# hide hold misses at the top.

set lib_dir $platform/lib/NLDM
source flow/cell_libraries.tcl
foreach library [cell_libraries $lib_dir $corner] {
    read_liberty $library
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_db $build/$stage.odb

# CONSTRAINTS
# The view is written from the constraints without their set_driving_cell lines. The driver of the clock port would
# otherwise count into every arc of the view (about 25 ps), and the top adds its own drivers anyway.

set source [open $build/synth/subcarrier_eq.sdc]
set view_sdc [open $views/subcarrier_eq_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}
read_sdc $views/subcarrier_eq_views.sdc

# PARASITICS
# A routed database is extracted and its clock tree propagated. Before routing, placement wires stand in, with ideal
# clocks.

source $platform/setRC.tcl
if {$stage in {route final}} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/subcarrier_eq_$corner.spef
    read_spef $views/subcarrier_eq_$corner.spef
} elseif {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

# VIEWS
# The LEF does not depend on the corner, so only the slow session writes it. Every layer that the partition uses is
# blocked over its whole outline, which leaves M7 and above to the top.

write_timing_model -library_name subcarrier_eq_$corner -cell_name subcarrier_eq $views/subcarrier_eq_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/subcarrier_eq.lef
}
