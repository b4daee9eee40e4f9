# INSERTION REPORT
# Arrival of the rising clock edge at every register and macro clock pin of clk, for each corner, midway between its
# early and late value as the port budgets count it. Clock gates are no sinks and are left out. The spread is the
# largest difference between two pins, whether a path joins them or not.

proc clock_insertion_report {path corners} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set sinks {registers {} macros {}}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $macros} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            dict lappend sinks registers $pin
        }
    }
    foreach name $macros {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
            dict lappend sinks macros $pin
        }
    }

    set report [open $path w]
    puts $report [format "%-6s %-10s %6s %8s %8s %8s %8s" corner sinks count min_ps max_ps mean_ps spread_ps]
    foreach corner $corners {
        set all {}
        dict for {kind pins} $sinks {
            set times {}
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
                if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                    lappend times [expr {0.5 * ($early + $late)}]
                }
            }
            if {[llength $times] == 0} {
                error "no clock arrival at the $kind of corner $corner"
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $kind [llength $times] \
                $low $high $mean [expr {$high - $low}]]
            lappend all {*}$times
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8s %8.1f" $corner all [llength $all] $low $high "" \
            [expr {$high - $low}]]
    }
    close $report
}

# CELLS AND VT
# Standard cells without taps and fill, their area, the share of each Vt among them, and utilization as the
# floorplan counts it (cells, taps and macros over the core).

proc cell_mix_report {path} {
    set block [ord::get_db_block]
    set counts {L 0 SL 0 R 0}
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set fixed_area [expr {$fixed_area + $area}]
            continue
        }
        if {[$master isFiller]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set core [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
    set report [open $path w]
    puts $report "cells $cells"
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core}]]
    foreach vt {L SL R} {
        puts $report [format "vt_%s_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / $cells}]]
    }
    close $report
}

# SLACK BY CORNER
# Worst setup and hold slack of clk at each corner, and the setup TNS over all corners.

proc corner_slack_report {path corners} {
    set report [open $path w]
    puts $report [format "%-6s %10s %10s" corner setup_ps hold_ps]
    foreach corner $corners {
        set figures {}
        foreach delay {max min} {
            with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -format slack_only]
            if {![regexp {\nclk\s+(-?[0-9.]+)} $text -> slack]} {
                error "no $delay slack of clk at corner $corner"
            }
            lappend figures $slack
        }
        puts $report [format "%-6s %10.1f %10.1f" $corner {*}$figures]
    }
    with_output_to_variable text {report_tns -digits 1}
    puts $report "tns_ps [lindex $text end]"
    close $report
}
