set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, so that their ps and fF set the units, and the macros' ns Liberty last.
# LVT is free, SLVT is held to its share by the leakage price below, and RVT brings the clock gate and the port driver.

foreach vt {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
foreach view $::env(SYNTH_BLOCK_LIBERTY) {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach view $::env(SYNTH_BLOCK_LEF) {
    read_lef $view
}
flow_source $platform/setRC.tcl

# CELLS
# Every flop must have a scan twin for the swap after the floorplan, so DFFHQx4 and the falling-edge, set-reset and
# latch cells stay out. Scan flops come from that swap. Clock gates come only from the wrapper, since none are inferred.

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# REGISTERS
# Registers stay as written, named as in the RTL and never stored inverted, for the equivalence and sign-off checks.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN

foreach name $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $name
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)

# HIERARCHY
# Each level is synthesized alone, and the top reads the partition as a black box. Inside a level, logic is optimized
# across the units, and each cell keeps the name of its unit (u_fir._123_), which placement uses to find the units.

set_flatten_separator .
set_keep_hierarchy -all -across
link_design

# The clock gates hold their cell even where an enable is constant, and the reset bypasses keep the cells that they
# are built from, so that no consensus term joins the reset pins to the tree.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ INVx1_* || ref_name =~ AO22x2_*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS

synthesize -stages $out/stages

# RESULTS

write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv

set sdc [open $::env(SYNTH_SDC)]
set text [netlist_names [read $sdc]]
close $sdc
set sdc [open $out/$top.sdc w]
puts -nonewline $sdc $text
close $sdc

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# VT MIX

set counts {L 0 SL 0 R 0 macro 0}
set areas {L 0.0 SL 0.0 R 0.0 macro 0.0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        set kind $vt
    } else {
        set kind macro
    }
    # A black box has no area of its own.
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set report [open $out/vt_mix.txt w]
puts $report [format "%-6s %8s %8s %10s" vt cells share area_um2]
foreach kind {L SL R} {
    puts $report [format "%-6s %8d %7.1f%% %10.1f" $kind [dict get $counts $kind] \
        [expr {100.0 * [dict get $counts $kind] / $cells}] [dict get $areas $kind]]
}
puts $report [format "%-6s %8d %8s %10.1f" macro [dict get $counts macro] "" [dict get $areas macro]]
close $report
