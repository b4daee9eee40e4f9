set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# DESIGN

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
source flow/libraries.tcl
read_verilog $build/synth/subcarrier_eq.v
link_design subcarrier_eq

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both put out only QN, so the functional path keeps its polarity,
# and the chains stitched after placement invert at every flop, which the scan tests count.
# The extra pins rule out an in-place master swap, so each flop is made anew under its own name.

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped: $swapped"

# OUTLINE
# The outline was fixed at RTL freeze: a square core of 374 rows and 1870 sites (100.98 um), sized for 54% starting
# utilization of the frozen netlist (specification, partition floorplan). The margin to the die edge leaves room for
# the pins. The starting utilization is printed here and judged by the own layout check.

set site_width 0.054
set row_height 0.270
set margin 1.08
set rows 374
set sites 1870

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "starting utilization %.1f%% of %.2f x %.2f um" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# The partition has M1 to M6, and M7 up belong to the top. M1 holds the cells' pins and rails, so signals start at M2,
# and clock nets keep to M4 and above for their low resistance.

set_routing_layers -signal M2-M6 -clock M4-M6

# MACROS
# Pins are all on the macros' left edge on M4, and the macros cannot turn by 90 degrees, so they sit on the side edges,
# MY on the west edge and R0 on the east edge, with their pins facing the logic. The pilot window and correlation SRAMs
# take the corners farthest from the pin edge, beside the correlation engine, and the tap SRAM the middle of the east
# edge, beside the blind update.

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

proc macro_named {block cell} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            return $inst
        }
    }
    error "no instance of $cell"
}

proc snap {value pitch origin} {
    expr {$origin + $pitch * round(($value - $origin) / $pitch)}
}

set window [macro_named $block fakeram7_128x64]
place_macro -macro_name [$window getName] -orientation MY \
    -location [list $core_left $core_bottom]

set correlation [macro_named $block fakeregfile_64x64]
set width [ord::dbu_to_microns [[$correlation getMaster] getWidth]]
place_macro -macro_name [$correlation getName] -orientation R0 \
    -location [list [snap [expr {$core_right - $width}] $site_width $core_left] $core_bottom]

set taps [macro_named $block fakeregfile_32x46]
set width [ord::dbu_to_microns [[$taps getMaster] getWidth]]
set height [ord::dbu_to_microns [[$taps getMaster] getHeight]]
place_macro -macro_name [$taps getName] -orientation R0 \
    -location [list [snap [expr {$core_right - $width}] $site_width $core_left] \
                    [snap [expr {$core_bottom + 0.5 * ($core_height - $height)}] $row_height $core_bottom]]

foreach inst [list $window $correlation $taps] {
    $inst setPlacementStatus FIRM
}

# TAPS AND HALOS
# Rows stop 2 um short of every macro, which keeps cells off the macro pins and leaves room for their routes. A
# placement blockage over the same ring holds the global placement out of it too.

set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

foreach inst [list $window $correlation $taps] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
        [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# PINS
# Every signal pin is on the north edge, which faces the spine in both rows once the north row is mirrored. The clock
# pin is in the middle for an even tree. The scan chains take the flops by quarters from west to east, so each chain's
# input and output pins stand over its quarter of the core.

set pin_y [expr {$die_height - 0.1}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.5 * $die_width}] $pin_y] -force_to_die_boundary

for {set chain 0} {$chain < 4} {incr chain} {
    set strip_left [expr {$core_left + $chain * $core_width / 4}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
        -location [list [expr {$strip_left + 0.5}] $pin_y]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
        -location [list [expr {$strip_left + $core_width / 4 - 0.5}] $pin_y]
}

place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:* \
    -group_pins {smp_data[*] smp_valid smp_pilot} \
    -group_pins {sym_data[*] sym_valid sym_pilot} \
    -group_pins {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]} \
    -group_pins {cfg_ready cfg_rdata[*]} \
    -group_pins {bist_run bist_write bist_read bist_addr[*] bist_data bist_clear bist_last bist_fail[*] bist_done}

# RESULTS

set report [open $build/floorplan.rpt w]
puts $report "scan_flops_swapped $swapped"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_side_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_side_um %.3f x %.3f" $die_width $die_height]
set tech [$db getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts $report "signal_layers $lowest $highest"
puts $report "macro_halo_um $halo"
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
