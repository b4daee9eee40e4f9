# STAND-ALONE TIMING OF THE HAND-OFF VIEWS
# One session a level, mode and corner, as sign-off times them, to show that the views stand alone. It reads the
# hand-off folder's netlist, Liberty, SPEF and constraints, and the kit's cell and SRAM libraries; no file of the
# project's constraints and nothing of the sign-off command. Each view that it reads is logged ("reads"), so that
# make can tell a view that no session read.

set handoff $::env(HANDOFF)
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc view {path} {
    if {![file isfile $path]} {
        error "handoff-timing: missing view $path"
    }
    puts "handoff-timing: reads $path"
    return $path
}

# LIBRARIES
# Standard cells first, so that their ps and fF are the units. The SRAMs have one typical view, which serves every
# corner under the constraints' doubled derate.

# The kit's cell libraries put timing groups on some output pins (message 1212); they are the kit's and harmless.
# The timer's own hook for a session without LEF comes first. Every other warning fails the make target.
suppress_message STA 1212
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
    source $::env(TIMING_HOOK)
}
source flow/cell_libraries.tcl
foreach library [cell_libraries $lib_dir $corner] {
    read_liberty $library
}
foreach macro $::env(TIMING_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "eq_group"} {
    set folder $handoff
    read_liberty [view $handoff/subcarrier_eq/subcarrier_eq_$corner.lib]
} elseif {$level eq "subcarrier_eq"} {
    set folder $handoff/subcarrier_eq
} else {
    error "handoff-timing: unknown level $level"
}

# NETLIST, PARASITICS AND CONSTRAINTS

read_verilog [view $folder/$level.v]
link_design $level
read_spef [view $folder/${level}_$corner.spef]
read_sdc [view $folder/${level}_$mode.sdc]

# Every net that drives a load must have its wires from the SPEF. A driver without wires passes only where its net
# reaches no load (an unused input port, an adder's unused carry).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "handoff-timing: the parasitic annotation report was not understood"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [$driver net]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet [string map {[ \[ ] \]} $name]]
    } else {
        error "handoff-timing: unparsed line of the annotation report: $line"
    }
    if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "handoff-timing: [llength $missing] drivers with loads have no wires in the SPEF: [lrange $missing 0 9]"
}

# RESULTS
# The worst setup and hold slack over every endpoint, ports included, and the two paths behind them.

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -digits 1 -fields {slew cap input_pins} > $out.setup.rpt
report_checks -path_delay min -digits 1 -fields {slew cap input_pins} > $out.hold.rpt
set summary [open $out.txt w]
puts $summary [format "%s %s %s setup_ps %.1f hold_ps %.1f" $level $mode $corner $setup $hold]
close $summary
puts [format "handoff-timing: %s %s %s setup %.1f ps hold %.1f ps" $level $mode $corner $setup $hold]

# THE GROUP'S OWN VIEW
# The group's Liberty view of the same corner is read after timing, and its cell must have the netlist's ports,
# each with the same direction.

if {$level eq "eq_group"} {
    read_liberty [view $handoff/eq_group_$corner.lib]
    set cell [get_lib_cells -quiet eq_group_$corner/eq_group]
    if {![llength $cell]} {
        error "handoff-timing: eq_group_$corner.lib has no cell eq_group in a library eq_group_$corner"
    }
    set view_pins {}
    foreach pin [get_lib_pins -quiet eq_group_$corner/eq_group/*] {
        lappend view_pins "[get_property $pin name] [get_property $pin direction]"
    }
    set netlist_ports {}
    foreach port [get_ports *] {
        lappend netlist_ports "[get_property $port name] [get_property $port direction]"
    }
    # The view lists each bus once as a whole too, beside its bits.
    set buses {}
    foreach entry $netlist_ports {
        if {[regexp {^([^\[]+)\[\d+\] (\S+)$} $entry -> bus direction]} {
            dict set buses "$bus $direction" 1
        }
    }
    set only_view [lmap entry [lsort $view_pins] {
        if {$entry in $netlist_ports || [dict exists $buses $entry]} continue
        set entry
    }]
    set only_netlist [lmap entry [lsort $netlist_ports] { if {$entry in $view_pins} continue; set entry }]
    if {[llength $only_view] || [llength $only_netlist]} {
        error "handoff-timing: the view's pins and the netlist's ports differ: view only [lrange $only_view 0 4],\
            netlist only [lrange $only_netlist 0 4]"
    }
    puts "handoff-timing: eq_group_$corner.lib has the netlist's [llength $netlist_ports] ports"
}
