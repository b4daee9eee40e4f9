set platform $::env(PLATFORM_DIR)
set corner $::env(SKEW_CORNER)
set partition_netlist $::env(SKEW_PARTITION_NETLIST)
set top_netlist $::env(SKEW_TOP_NETLIST)
set partition_spef $::env(SKEW_PARTITION_SPEF)
set top_spef $::env(SKEW_TOP_SPEF)
set sdc $::env(SKEW_SDC)
set report_file $::env(SKEW_REPORT)
set instances {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}
set macros {fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46}
set start [clock milliseconds]

foreach input [list $partition_netlist $top_netlist $partition_spef $top_spef $sdc] {
    if {![file readable $input]} {
        error "missing input $input"
    }
}
file mkdir [file dirname $report_file]

# LIBRARIES

suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
            error "no $group $vt library at corner $corner"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS AND PARASITICS

read_verilog $partition_netlist
read_verilog $top_netlist
link_design eq_group

set placed {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "subcarrier_eq"} {
        lappend placed [get_full_name $cell]
    }
}
if {[lsort $placed] ne $instances} {
    error "the top holds partitions [lsort $placed], not $instances"
}

read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}

# CONSTRAINTS
# The functional mode with the tree built, and the partition's SRAM derate added, as in flat timing.

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set macro_cells [get_lib_cells [lmap macro $macros { string cat */ $macro }]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# SINKS
# The registers that flat timing counts, and every clock pin of the SRAMs. The register list holds one clock pin of
# each SRAM only (the read clock of a register file), so the write clocks are added here.

set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set listed_count [dict size $sinks]
if {$listed_count == 0} {
    error "no register is clocked by clk"
}

set sram_pins {}
set added 0
foreach macro $macros {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
                continue
            }
            set name [get_full_name $pin]
            lappend sram_pins $name
            if {![dict exists $sinks $name]} {
                dict set sinks $name $pin
                incr added
            }
        }
    }
}

proc partition_of {name} {
    set instance [lindex [split $name /] 0]
    if {$instance in $::instances} {
        return $instance
    }
    return top
}

proc class_of {name} {
    if {$name in $::sram_pins} {
        return sram
    }
    if {[partition_of $name] eq "top"} {
        return top_register
    }
    return partition_register
}

set class_names {top_register "top register" partition_register "partition register" sram "SRAM clock pin"}
set sink_class {}
foreach name [dict keys $sinks] {
    dict set sink_class $name [class_of $name]
}
foreach class {top_register partition_register sram} {
    if {[llength [lsearch -all [dict values $sink_class] $class]] == 0} {
        error "no sink of class [dict get $class_names $class]"
    }
}
foreach instance $instances {
    foreach class {partition_register sram} {
        set count 0
        dict for {name kind} $sink_class {
            if {$kind eq $class && [string match $instance/* $name]} {
                incr count
            }
        }
        if {$count == 0} {
            error "$instance has no sink of class [dict get $class_names $class]"
        }
    }
}

# PARTITION CLOCK PINS
# The tree inside a partition starts at the cells that its clk pin drives.

set pin_loads {}
foreach instance $instances {
    if {[get_pins -quiet $instance/clk] eq ""} {
        error "partition clock pin $instance/clk missing"
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] == 0} {
        error "partition clock pin $instance/clk drives no cell"
    }
    dict set pin_loads $instance $loads
}

# ARRIVALS

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc measure {} {
    global sinks pin_loads instances
    set sink_arrivals {}
    dict for {name pin} $sinks {
        dict set sink_arrivals $name [arrival $pin]
    }
    set pin_arrivals {}
    foreach instance $instances {
        set earlies {}
        set lates {}
        foreach pin [dict get $pin_loads $instance] {
            lassign [arrival $pin] early late
            lappend earlies $early
            lappend lates $late
        }
        dict set pin_arrivals $instance [list [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
    }
    list $sink_arrivals $pin_arrivals
}

set derated [measure]

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay $macro_cells
set_timing_derate -late 1.0 -cell_delay $macro_cells
set plain [measure]

# REPORT

proc range {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc sink_line {name early late} {
    global sink_class class_names
    format "  %-18s %8.1f %8.1f  %s" [dict get $class_names [dict get $sink_class $name]] $early $late $name
}

# One table set for one timing: totals, the extreme sinks, each class and each partition.
proc write_section {report title measured} {
    global sink_class class_names instances
    lassign $measured sink_arrivals pin_arrivals
    set rows {}
    dict for {name times} $sink_arrivals {
        lappend rows [list $name {*}$times]
    }
    set by_late [lsort -real -decreasing -index 2 $rows]
    set by_early [lsort -real -increasing -index 1 $rows]
    lassign [lindex $by_late 0] latest_name latest_early latest_late
    lassign [lindex $by_early 0] earliest_name earliest_early earliest_late
    lassign [range [lmap row $rows {lindex $row 2}]] late_min late_max
    lassign [range [lmap row $rows {lindex $row 1}]] early_min early_max
    set skew [expr {$latest_late - $earliest_early}]

    puts $report "== $title"
    puts $report "sinks [llength $rows]"
    puts $report [format "skew_ps %.1f" $skew]
    puts $report [format "latest_late_ps %.1f %s %s" $latest_late \
        [string map {" " _} [dict get $class_names [dict get $sink_class $latest_name]]] $latest_name]
    puts $report [format "earliest_early_ps %.1f %s %s" $earliest_early \
        [string map {" " _} [dict get $class_names [dict get $sink_class $earliest_name]]] $earliest_name]
    puts $report [format "late_spread_ps %.1f (latest late less earliest late)" [expr {$late_max - $late_min}]]
    puts $report [format "early_spread_ps %.1f (latest early less earliest early)" [expr {$early_max - $early_min}]]
    puts $report [format "early_late_gap_at_earliest_ps %.1f" [expr {$earliest_late - $earliest_early}]]
    puts $report [format "early_late_gap_at_latest_ps %.1f" [expr {$latest_late - $latest_early}]]

    puts $report ""
    puts $report "latest late arrivals"
    puts $report [format "  %-18s %8s %8s  %s" class early_ps late_ps sink]
    foreach row [lrange $by_late 0 4] {
        puts $report [sink_line {*}$row]
    }
    puts $report "earliest early arrivals"
    puts $report [format "  %-18s %8s %8s  %s" class early_ps late_ps sink]
    foreach row [lrange $by_early 0 4] {
        puts $report [sink_line {*}$row]
    }

    # Each class from the clock port and, inside a partition, from the partition's clk pin.
    puts $report ""
    puts $report "classes (from the clock port, then inside a partition from its clk pin)"
    puts $report [format "  %-18s %6s %9s %9s %9s %9s | %9s %9s %9s %9s" class sinks early_min early_max late_min \
        late_max early_min early_max late_min late_max]
    foreach class {top_register partition_register sram} {
        set earlies {}
        set lates {}
        set inner_earlies {}
        set inner_lates {}
        foreach row $rows {
            lassign $row name early late
            if {[dict get $sink_class $name] ne $class} {
                continue
            }
            lappend earlies $early
            lappend lates $late
            set instance [partition_of $name]
            if {$instance ne "top"} {
                lassign [dict get $pin_arrivals $instance] pin_early pin_late
                lappend inner_earlies [expr {$early - $pin_early}]
                lappend inner_lates [expr {$late - $pin_late}]
            }
        }
        set line [format "  %-18s %6d %9.1f %9.1f %9.1f %9.1f |" [dict get $class_names $class] [llength $earlies] \
            {*}[range $earlies] {*}[range $lates]]
        if {[llength $inner_earlies]} {
            append line [format " %9.1f %9.1f %9.1f %9.1f" {*}[range $inner_earlies] {*}[range $inner_lates]]
        } else {
            append line [format " %9s %9s %9s %9s" - - - -]
        }
        puts $report $line
    }

    # The two ends of the skew, each split at its partition's clk pin.
    puts $report ""
    foreach {end name time index} [list latest_late $latest_name $latest_late 1 earliest_early $earliest_name \
            $earliest_early 0] {
        set instance [partition_of $name]
        if {$instance eq "top"} {
            puts $report [format "%s_ps %.1f = top clock tree %.1f" $end $time $time]
        } else {
            set pin_time [lindex [dict get $pin_arrivals $instance] $index]
            puts $report [format "%s_ps %.1f = %s clk pin %.1f + partition tree %.1f" $end $time $instance $pin_time \
                [expr {$time - $pin_time}]]
        }
    }
    puts $report ""
    puts $report "partitions (clk pin from the clock port; registers and SRAM clock pins from the port and from the clk pin)"
    puts $report [format "  %-9s %8s %8s | %-35s | %-35s" "" clk_pin "" registers "SRAM clock pins"]
    puts $report [format "  %-9s %8s %8s | %8s %8s %8s %8s | %8s %8s %8s %8s" partition early late early_min late_max \
        inner_min inner_max early_min late_max inner_min inner_max]
    foreach instance $instances {
        lassign [dict get $pin_arrivals $instance] pin_early pin_late
        set figures {}
        foreach class {partition_register sram} {
            set earlies {}
            set lates {}
            foreach row $rows {
                lassign $row name early late
                if {[string match $instance/* $name] && [dict get $sink_class $name] eq $class} {
                    lappend earlies $early
                    lappend lates $late
                }
            }
            set first [tcl::mathfunc::min {*}$earlies]
            set last [tcl::mathfunc::max {*}$lates]
            lappend figures $first $last [expr {$first - $pin_early}] [expr {$last - $pin_late}]
        }
        puts $report [format "  %-9s %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f" $instance \
            $pin_early $pin_late {*}$figures]
    }
    lassign [range [lmap instance $instances {lindex [dict get $pin_arrivals $instance] 0}]] pin_early_min pin_early_max
    lassign [range [lmap instance $instances {lindex [dict get $pin_arrivals $instance] 1}]] pin_late_min pin_late_max
    puts $report [format "partition_pin_spread_ps early %.1f late %.1f" [expr {$pin_early_max - $pin_early_min}] \
        [expr {$pin_late_max - $pin_late_min}]]
    puts $report ""
    return $skew
}

set report [open $report_file w]
puts $report "mode func"
puts $report "corner $corner"
puts $report "registers_listed $listed_count"
puts $report "sram_clock_pins [llength $sram_pins]"
puts $report "sram_clock_pins_outside_register_list $added"
puts $report ""
set derated_skew [write_section $report "derated (constraints' derates, SRAM cells 0.90/1.10)" $derated]
set plain_skew [write_section $report "without derates (1.0 early and late)" $plain]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts $report [format "run_time_s %.1f" $seconds]
close $report

if {$derated_skew <= $plain_skew} {
    error [format "the derates do not widen the skew (%.1f ps derated, %.1f ps without)" $derated_skew $plain_skew]
}
puts [format "skew parts %s: skew %.1f ps derated, %.1f ps without derates, %d sinks, %.1f s" $corner $derated_skew \
    $plain_skew [dict size $sink_class] $seconds]
