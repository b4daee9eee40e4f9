# SS and FF views of the standard cells and the partition: setup at SS, hold at both. Standard cells first, so that
# their ps and fF are the units.

define_corners SS FF
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/cell_libraries.tcl
foreach corner {SS FF} {
    foreach library [cell_libraries $lib_dir $corner] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/subcarrier_eq_$corner.lib
}
