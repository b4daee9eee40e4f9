set build $::env(FLOW_BUILD)
set mode $::env(SIGNOFF_MODE)
set views $::env(VIEWS_OUT)
file mkdir $views

# CONSTRAINTS
# The timer reads the mode's constraints on the routed and extracted group, as the sign-off run does, and writes them
# back with every variable worked out and each port budget counted from one register's clock pin.

source flow/eq_group/corners.tcl
read_db $build/route.odb
foreach corner {SS FF} {
    read_spef -corner $corner $::env(VIEWS_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $build/synth/eq_group.sdc
set_propagated_clock [all_clocks]
set written $views/eq_group_$mode.sdc.new
write_sdc $written

# The writer names the library of each driving cell, which is loaded at one corner only. The cell name alone serves
# every corner.

set source [open $written]
set sdc [open $views/eq_group_$mode.sdc w]
foreach line [split [read -nonewline $source] \n] {
    puts $sdc [regsub {^(set_driving_cell) -library \S+ } $line {\1 }]
}
close $source
close $sdc
file delete $written
