# SS timing views, the same set that synthesis mapped to. Standard cells first, so that their ps and fF are the units.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
