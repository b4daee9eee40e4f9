# Clock arrivals from the corner pin, at the top registers and at the partitions' registers. The partition's views
# give the latency of its own tree, from its clk pin to its registers, as clock tree paths: a table over the slew at
# the pin, or one value for a partition without a tree. The stage script sets views.

set internal {}
foreach corner {SS FF} {
    set channel [open $views/subcarrier_eq_$corner.lib]
    set text [read $channel]
    close $channel
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $text -> template values]} {
            error "the $corner view of the partition has no ${kind}_clock_tree_path"
        }
        set slews 0
        if {$template ne "scalar"} {
            set pattern [format {lu_table_template\(%s\)\s*.\s*variable_1 : \w+;\s*index_1\("([^"]+)"\)} $template]
            if {![regexp $pattern $text -> slews]} {
                error "the $corner view of the partition has no template $template"
            }
        }
        dict set internal $corner $kind [list [split $slews ,] [split $values ,]]
    }
}

proc partition_latency {corner kind slew} {
    global internal
    lassign [dict get $internal $corner $kind] slews values
    if {[llength $values] == 1 || $slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set point 1} {$point < [llength $slews]} {incr point} {
        set upper [lindex $slews $point]
        if {$slew <= $upper || $point == [llength $slews] - 1} {
            set lower [lindex $slews $point-1]
            set share [expr {($slew - $lower) / ($upper - $lower)}]
            return [expr {[lindex $values $point-1] + $share * ([lindex $values $point] - [lindex $values $point-1])}]
        }
    }
}

# Early and late arrival of the rising clk edge at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk edge reaches [get_full_name $pin]"
    }
    list $early $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The partitions' registers at their mean arrival, midway between early and late, as the port budgets count them.
proc partition_target {corner} {
    set times {}
    foreach name {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7} {
        set pin [get_pins $name/clk]
        set slew [get_property $pin slew_max_rise]
        lappend times [expr {[mean [clock_arrival $pin $corner]] + 0.5 * ([partition_latency $corner min $slew] \
            + [partition_latency $corner max $slew])}]
    }
    mean $times
}

# Clock pins of the registers below a tap's branch buffer, found through the buffers of their tree.
proc tap_registers {column} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst clock_registers_$column] findITerm Y] getNet]]
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[$inst getName]/CLK"]
            } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $pins
}

proc tap_arrival {column corner} {
    mean [lmap pin [tap_registers $column] {mean [clock_arrival $pin $corner]}]
}

# REPORT
# Insertion and skew from the corner pin at each corner, early and late with the derates. Each partition's registers
# lie between its pin's arrival plus the least and the largest latency of its own tree. Skew spans every register of
# the group: the earliest early arrival against the latest late one.

proc write_clock_report {file} {
    set report [open $file w]
    foreach corner {SS FF} {
        set earliest 1e9
        set latest -1e9
        foreach name {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7} {
            set pin [get_pins $name/clk]
            set slew [get_property $pin slew_max_rise]
            lassign [clock_arrival $pin $corner] early late
            set tree_min [partition_latency $corner min $slew]
            set tree_max [partition_latency $corner max $slew]
            set first [expr {$early + $tree_min}]
            set last [expr {$late + $tree_max}]
            set earliest [expr {min($earliest, $first)}]
            set latest [expr {max($latest, $last)}]
            puts $report [format "%s partition %s pin_ps %.1f %.1f slew_ps %.1f tree_ps %.1f %.1f registers_ps %.1f %.1f" \
                $corner $name $early $late $slew $tree_min $tree_max $first $last]
        }
        set firsts {}
        set lasts {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            if {[string match u_sc*/clk [get_full_name $pin]]} {
                continue
            }
            lassign [clock_arrival $pin $corner] early late
            lappend firsts $early
            lappend lasts $late
        }
        set first [tcl::mathfunc::min {*}$firsts]
        set last [tcl::mathfunc::max {*}$lasts]
        set earliest [expr {min($earliest, $first)}]
        set latest [expr {max($latest, $last)}]
        puts $report [format "%s top_registers %d early_ps %.1f late_ps %.1f mean_ps %.1f %.1f" $corner \
            [llength $firsts] $first $last [mean $firsts] [mean $lasts]]
        puts $report [format "%s group_insertion_ps %.1f" $corner $latest]
        puts $report [format "%s group_skew_ps %.1f" $corner [expr {$latest - $earliest}]]
    }
    close $report
}
