# SS for setup and FF for hold, each with every Vt that synthesis used. The macros have one typical view, which
# serves both corners under the constraints' doubled derate.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast

foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {L SL R} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
