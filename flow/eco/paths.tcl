set build $::env(FLOW_BUILD)

# The worst setup path at SS and hold path at FF into the registers that the ECO touched, on a routed partition
# with the router's extraction. Before the ECO these are the read-data registers alone; after it, the new flops too.

read_db $build/final.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/final/subcarrier_eq.spef
read_spef -corner fast $build/final/subcarrier_eq.spef

# Each group is a pattern of cell names and the pin that ends its paths.
set report [open $::env(PATHS_REPORT) w]
foreach {group pattern pin} $::env(PATHS_GROUPS) {
    set endpoints {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend endpoints [get_pins "[$inst getName]/$pin"]
        }
    }
    if {[llength $endpoints] == 0} {
        puts $report [format "%-28s no cell matches %s" $group $pattern]
        continue
    }
    foreach {kind corner} {max slow min fast} {
        set path [find_timing_paths -path_delay $kind -corner $corner -to $endpoints]
        if {[llength $path] == 0} {
            error "no $kind path to $pattern"
        }
        set path [lindex $path 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%-28s %-5s %-4s %8.1f ps  %s -> %s" $group $corner $kind \
                          [get_property $path slack] $start $end]
    }
}
close $report
