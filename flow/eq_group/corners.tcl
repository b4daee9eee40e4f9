# SS and FF views of the standard cells and the partition: setup at SS, hold at both. Standard cells first, so that
# their ps and fF are the units. The FF corner has two issues of one RVT library, and the older one matches the rest.

define_corners SS FF
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner {SS FF} {
    foreach vt {L SL R} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/subcarrier_eq_$corner.lib
}
