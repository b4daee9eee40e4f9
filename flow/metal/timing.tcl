# Setup at SS and hold at FF through the change on one routed partition with the router's extraction: the read-data
# register of bit 7, the read-term pin, the new flop, and every flop under the leaf drivers whose input net feeds
# the spare clock buffer. Run on 1.2 and on 1.3; a pin that a build lacks is reported as absent.

set build $::env(FLOW_BUILD)
read_db $build/final.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/final/subcarrier_eq.spef
read_spef -corner fast $build/final/subcarrier_eq.spef

set report [open $::env(METAL_TIMING_REPORT) w]
set label $::env(METAL_RELEASE)

proc slack {pin_name kind} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
        return absent
    }
    format %+.1f [expr {min([get_property $pins slack_${kind}_rise], [get_property $pins slack_${kind}_fall])}]
}

foreach pin [list {u_regs.cfg_rdata[7]$_SDFFE_PP0P_/D} $::env(METAL_READ_LOAD) $::env(METAL_FLOP)/D \
                 $::env(METAL_FLOP)/SI] {
    puts $report [format "%-4s setup SS %-36s %8s ps, hold FF %8s ps" $label $pin [slack $pin max] [slack $pin min]]
}

set worst ""
set file [open $::env(METAL_LEAF_FLOPS)]
set flops [split [string trim [read $file]] "\n"]
close $file
foreach flop $flops {
    foreach pin {D SI SE} {
        set value [slack "$flop/$pin" min]
        if {$value ne "absent" && ($worst eq "" || $value < $worst)} {
            set worst $value
            set worst_pin "$flop/$pin"
        }
    }
}
puts $report [format "%-4s hold FF, worst of the %d flops under the leaf drivers that share the spare clock's net:\
    %s ps at %s" $label [llength $flops] $worst $worst_pin]
puts $report [format "%-4s worst setup %+.1f ps, worst hold %+.1f ps over the partition, both corners" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
