set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_db $build/groute.odb
source flow/subcarrier_eq/corners.tcl
set ::clock_tree_built 1
read_sdc $build/synth/subcarrier_eq.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# DETAILED ROUTE
# Routing alone may take more threads than the other steps. The count is fixed, so that a rerun routes alike.

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# ANTENNAS
# The technology LEF gives no antenna rules, so there is nothing to repair. The check runs to show that.

check_antennas -report_file $build/route_antennas.rpt

# FILL
# Plain fillers close every row, each of the Vt of its neighbours. Decap cells carry M1 shapes that could touch the
# routed pin wires, so they stay out. The taps are kept.

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $build/route.odb
