set build $::env(FLOW_BUILD)
set mode $::env(SIGNOFF_MODE)
set views $::env(VIEWS_OUT)
file mkdir $views

# CONSTRAINTS
# The timer reads the mode's constraints on the routed and extracted partition, as the sign-off run does, and writes
# them back with every variable worked out and each port budget counted from one register's clock pin. The result
# stands alone: it sources nothing.

source flow/subcarrier_eq/corners.tcl
read_db $build/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
set written $views/subcarrier_eq_$mode.sdc.new
write_sdc $written

# The writer names the library of each driving cell, which is loaded at one corner only. The cell name alone serves
# every corner. A line that sources a file, or a port budget still without its reference pin, would tie the view to
# the sign-off command's procedures, so either stops the stage.

set source [open $written]
set sdc [open $views/subcarrier_eq_$mode.sdc w]
set budgets 0
foreach line [split [read -nonewline $source] \n] {
    if {[regexp {^\s*source\s} $line]} {
        error "modes: the written constraints source a file: $line"
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![string match "*-reference_pin *" $line]} {
            error "modes: a port budget without its reference pin: $line"
        }
        incr budgets
    }
    puts $sdc [regsub {^(set_driving_cell) -library \S+ } $line {\1 }]
}
close $source
close $sdc
file delete $written
if {$budgets == 0} {
    error "modes: no port budget was written"
}
puts "modes: $mode constraints with $budgets port budgets in $views/subcarrier_eq_$mode.sdc"
