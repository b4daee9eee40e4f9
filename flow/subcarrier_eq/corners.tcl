# SS for setup and FF for hold, each with every Vt that synthesis used. The macros have one typical view, which
# serves both corners under the constraints' doubled derate.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/cell_libraries.tcl
define_corners slow fast

foreach {corner kit_corner} {slow SS fast FF} {
    foreach library [cell_libraries $lib_dir $kit_corner] {
        read_liberty -corner $corner $library
    }
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
