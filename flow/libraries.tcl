# SS timing views, the same set that synthesis mapped to. Standard cells first, so that their ps and fF are the units.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

source flow/cell_libraries.tcl
foreach library [cell_libraries $lib_dir SS] {
    read_liberty $library
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
