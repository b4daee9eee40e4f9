set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set instances {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}
set macros {fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46}

foreach input [list $partition_netlist $top_netlist $partition_spef $top_spef $sdc] {
    if {![file readable $input]} {
        error "missing input $input"
    }
}
file mkdir $out
set prefix $out/$mode.$corner

# LIBRARIES
# One corner a session. The SRAMs have a typical view only, which every corner reads.

suppress_msg 1212
set lib_dir $platform/lib/NLDM
source flow/cell_libraries.tcl
foreach library [cell_libraries $lib_dir $corner] {
    read_liberty $library
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# The partition's netlist stands in for its timing view, so every path inside and across the partitions is timed.

puts "netlists"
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

# PARASITICS
# The top's nets end at the partitions' pins, and each copy takes the partition's own extraction.

puts "parasitics"
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}

# CONSTRAINTS
# The top's constraints, with the clock tree built. The SRAM derates come from the partition's constraints, which
# this session does not read, because the SRAMs lie inside the partitions.

puts "constraints"
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set macro_cells [get_lib_cells [lmap macro $macros { string cat */ $macro }]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

set report [open $prefix.rpt w]
puts $report "mode $mode"
puts $report "corner $corner"

# ANNOTATION
# A net without parasitics would be timed as an ideal wire. Drivers of nets without loads (unused adder outputs, tie
# cells, unused address bits) carry none in the extraction either, and are counted apart.

proc load_count {name} {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [$driver net]
    } else {
        set net [get_nets -quiet [string map {[ \[ ] \]} $name]]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    return [llength [sta::net_load_pins $net]]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[load_count $name] > 0} {
        puts $report "unannotated driver $name"
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $listed + $partial} {
    error "parasitic annotation report lists [expr {$unannotated + $unloaded}] drivers, not [expr {$listed + $partial}]"
}

# SLACK

puts "slack"
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set figures [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns]
foreach {name value} $figures {
    puts $report [format "%s %.1f" $name [sta::time_sta_ui $value]]
}
puts $report "unannotated_drivers $unannotated"
puts $report "unloaded_drivers_without_parasitics $unloaded"

# CLOCK ARRIVALS
# Insertion is the latest arrival of clk at a register's clock pin, counted from the corner pin, and skew is the spread
# of arrivals over every register of the group, top and partitions alike: the flops and every clock pin of the SRAMs.
# The register list holds one clock pin of each SRAM (the read clock of a register file), so the write clocks are
# added. Clock gates are not counted.

set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro $macros {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}
set arrivals {}
dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "no clock arrival at $name"
    }
    lappend arrivals [list $late $early $name]
}
if {[llength $arrivals] == 0} {
    error "no flop is clocked by clk"
}
set latest [lindex [lsort -real -index 0 $arrivals] end]
set earliest [lindex [lsort -real -index 1 $arrivals] 0]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 1]}]
puts $report "clock_flops [llength $arrivals]"
puts $report [format "clock_insertion_ps %.1f %s" $insertion [lindex $latest 2]]
puts $report [format "clock_earliest_ps %.1f %s" [lindex $earliest 1] [lindex $earliest 2]]
puts $report [format "clock_skew_ps %.1f" $skew]

# The clock table: for each clock and level, the earliest early and the latest late arrival, and the mean of each
# register's early and late arrival (the port budgets' reference is taken at the register nearest that mean). The
# register port's clock clk_reg reaches the top's registers only.

proc arrival_row {clock level arrivals} {
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
    format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $level [llength $arrivals] \
        [lindex [lsort -real -index 1 $arrivals] 0 1] [lindex [lsort -real -index 0 $arrivals] end 0] \
        [expr {$total / [llength $arrivals]}]
}

set by_level [open $prefix.clock.tsv w]
puts $by_level "clock\tlevel\tsinks\tearliest_early_ps\tlatest_late_ps\tmean_ps"
foreach level [concat top $instances] {
    set level_arrivals {}
    foreach arrival $arrivals {
        set instance [lindex [split [lindex $arrival 2] /] 0]
        if {($level eq "top" && $instance ni $instances) || $instance eq $level} {
            lappend level_arrivals $arrival
        }
    }
    if {[llength $level_arrivals] == 0} {
        error "no flop of $level is clocked by clk"
    }
    puts $by_level [arrival_row clk $level $level_arrivals]
}
set register_arrivals {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    if {[lindex [split [get_full_name $pin] /] 0] in $instances} {
        error "a register of clk_reg inside a partition: [get_full_name $pin]"
    }
    lappend register_arrivals [list $late $early [get_full_name $pin]]
}
if {[llength $register_arrivals] == 0} {
    error "no flop is clocked by clk_reg"
}
set row [arrival_row clk_reg top $register_arrivals]
puts $by_level $row
lassign [split $row \t] - - count earliest latest mean
puts $report "clk_reg_flops $count"
puts $report "clk_reg_earliest_early_ps $earliest"
puts $report "clk_reg_latest_late_ps $latest"
puts $report "clk_reg_mean_ps $mean"
close $by_level

# PATHS

puts $report ""
with_output_to_variable paths {report_checks -path_delay max -group_path_count 20 -format end -digits 1}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min -group_path_count 20 -format end -digits 1}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
puts $report $paths
close $report

# VERDICT

set misses {}
if {$setup_wns < 0} {
    lappend misses [format "setup WNS %.1f ps" [sta::time_sta_ui $setup_wns]]
}
if {$hold_wns < 0} {
    lappend misses [format "hold WNS %.1f ps" [sta::time_sta_ui $hold_wns]]
}
if {$unannotated > 0} {
    lappend misses "$unannotated drivers without parasitics"
}
if {$mode eq "func" && $insertion > $insertion_limit} {
    lappend misses [format "clock insertion %.1f ps over %s ps" $insertion $insertion_limit]
}
if {$mode eq "func" && $skew > $skew_limit} {
    lappend misses [format "clock skew %.1f ps over %s ps" $skew $skew_limit]
}
if {[llength $misses]} {
    puts "FAIL flat timing $mode $corner: [join $misses {, }]"
    exit 1
}
puts [format "PASS flat timing %s %s: setup %.1f ps, hold %.1f ps, insertion %.1f ps, skew %.1f ps" $mode $corner \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns] $insertion $skew]
