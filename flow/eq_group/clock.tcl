set build $::env(FLOW_BUILD)
set views $::env(FLOW_BLOCK_VIEWS)
set parasitics $::env(CLOCK_PARASITICS)

# CLOCK ARRIVALS ON SIGN-OFF PARASITICS
# The router's own extraction reads the trunk's wide wires about twice as fast as the sign-off run's, so insertion and
# skew of the group are reported on the parasitics that sign-off extracted from the routed layout.

read_db $build/route.odb
source flow/eq_group/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/eq_group.sdc
source flow/eq_group/clock_report.tcl
foreach corner {SS FF} {
    read_spef -corner $corner $parasitics/$corner.spef
}
write_clock_report $build/signoff_clock.rpt
