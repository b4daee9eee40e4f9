set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_OUT)
file mkdir $views

read_db $build/route.odb

# NETLIST
# Fill and taps have no logic and stay out. The partitions remain instances of subcarrier_eq.

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/eq_group.v

# PARASITICS
# The top's own nets, with couplings. ASAP7 has one set of extraction rules, so one extraction serves every corner.

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/eq_group.spef
