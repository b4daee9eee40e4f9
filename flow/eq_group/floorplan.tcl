set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set views $::env(FLOW_BLOCK_VIEWS)

# DESIGN

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/subcarrier_eq.lef
source flow/libraries.tcl
read_liberty $views/subcarrier_eq_SS.lib
read_verilog $build/synth/eq_group.v
link_design eq_group

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# As in the partition, each DFFHQNx<n> becomes SDFHx<n> of the same Vt under its own name. The reset synchronizers
# stay plain flops and off the chains.

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match "u_reset.u_*_sync.*" $name]} {
        continue
    }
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
# Partitions in two rows of four with the spine between them and an end column at each side, fixed at RTL freeze at
# 472.93 x 236.52 um (specification, group floorplan, which derives W = 4P + 3c + 2e and H = 2P + s). The channel
# puts every partition on the same M7 straps and the spine is about 30 um. All sizes are whole sites and rows, and
# the partition's view must still have the frozen side.

set site_width 0.054
set row_height 0.270
set side_sites 1910
set side_rows 382
set channel_sites 90
set spine_rows 112
set end_sites 424

set partition [$db findMaster subcarrier_eq]
set side [expr {$side_sites * $site_width}]
foreach edge [list [$partition getWidth] [$partition getHeight]] {
    if {abs([ord::dbu_to_microns $edge] - $side) > 1e-6} {
        error "partition view is [ord::dbu_to_microns [$partition getWidth]] x\
            [ord::dbu_to_microns [$partition getHeight]] um, not the frozen $side um"
    }
}

set spine [expr {$spine_rows * $row_height}]
set channel [expr {$channel_sites * $site_width}]
set end [expr {$end_sites * $site_width}]
set die_width [expr {(4 * $side_sites + 3 * $channel_sites + 2 * $end_sites) * $site_width}]
set die_height [expr {(2 * $side_rows + $spine_rows) * $row_height}]

# The core is the whole die: the partitions reach the north and south edges, and the end columns carry the pins.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# Signals up to M7. M8 and M9 carry the supply alone.

set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# South row R0 and north row MX, west to east, so that every pin edge faces the spine. Subcarrier s sits in u_sc<s>.

set spine_bottom $side
set spine_top [expr {$side + $spine}]
set partitions {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$end + $column * ($side + $channel)}]
    place_macro -macro_name u_sc$column -orientation R0 -location [list $x 0] -exact
    place_macro -macro_name u_sc[expr {$column + 4}] -orientation MX -location [list $x $spine_top] -exact
    lappend partitions u_sc$column u_sc[expr {$column + 4}]
}
foreach name $partitions {
    [$block findInst $name] setPlacementStatus FIRM
}

# TAPS AND HALOS
# Rows stop 1.08 um short of the partitions, and a placement blockage over the same ring keeps top cells off them.

set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max(0.0, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
        [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# CHANNELS
# The channels carry supply straps and the scan links between partitions, and no cells: the spine and the end
# columns hold all of the top's logic. Their rows and taps go, and placement blockages keep global placement out.

set channels {}
for {set column 1} {$column < 4} {incr column} {
    set right [expr {$end + $column * ($side + $channel)}]
    lappend channels [list [ord::microns_to_dbu [expr {$right - $channel}]] [ord::microns_to_dbu $right]]
}
proc in_channel {box channels} {
    foreach span $channels {
        lassign $span left right
        if {[$box xMin] >= $left && [$box xMax] <= $right} {
            return 1
        }
    }
    return 0
}
set removed_rows 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox] $channels]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_channel [$inst getBBox] $channels]} {
        odb::dbInst_destroy $inst
    }
}
puts "channel rows removed: $removed_rows"

foreach span $channels {
    lassign $span left right
    create_blockage -region [list [ord::dbu_to_microns $left] 0 [ord::dbu_to_microns $right] $spine_bottom]
    create_blockage -region [list [ord::dbu_to_microns $left] $spine_top [ord::dbu_to_microns $right] $die_height]
}

# PINS
# Samples on the west edge and symbols on the east edge, centred on the spine, on every second M4 track. The subcarriers
# of the south row take the lower half and those of the north row the upper half, with the strobes between them.

set m4_offset 0.012
set m4_pitch 0.048
set spine_middle [expr {$side + 0.5 * $spine}]

proc place_edge_pins {names x middle offset pitch} {
    set count [llength $names]
    set first [expr {int(round(($middle - $offset) / $pitch)) - $count}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x [expr {$offset + $first * $pitch}]] \
            -force_to_die_boundary
        incr first 2
    }
}

set samples {}
for {set bit 0} {$bit < 192} {incr bit} {
    lappend samples "smp_data\[$bit\]"
}
lappend samples smp_valid smp_pilot
for {set bit 192} {$bit < 384} {incr bit} {
    lappend samples "smp_data\[$bit\]"
}
place_edge_pins $samples 0 $spine_middle $m4_offset $m4_pitch

set symbols {}
for {set bit 0} {$bit < 160} {incr bit} {
    lappend symbols "sym_data\[$bit\]"
}
lappend symbols sym_valid sym_pilot
for {set bit 160} {$bit < 320} {incr bit} {
    lappend symbols "sym_data\[$bit\]"
}
place_edge_pins $symbols $die_width $spine_middle $m4_offset $m4_pitch

# Clock, resets, register port and scan on the south edge of the west column, on every second M5 track. The clock
# pin is in the middle of the column, so that its trunk runs straight north to the spine, with a free track each side.
# A narrow column moves it east until the register port pins fit west of it.

set m5_offset 0.012
set m5_pitch 0.048
set corner_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend corner_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend corner_pins "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
lappend corner_pins reg_req reg_write reg_ack rst_reg_n clk_reg
set clock_track [expr {max(int(round((0.5 * $end - $m5_offset) / $m5_pitch)), 2 * [llength $corner_pins] + 6)}]
set track [expr {$clock_track - 2 * [llength $corner_pins] - 2}]
if {$track < 4} {
    error "the west column is too narrow for the corner pins"
}
foreach name $corner_pins {
    place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] 0] \
        -force_to_die_boundary
    incr track 2
}
set clock_x [expr {$m5_offset + $clock_track * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
set track [expr {$clock_track + 4}]
set test_pins [list rst_n test_mode scan_en]
for {set chain 0} {$chain < 9} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $test_pins {
    place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] 0] \
        -force_to_die_boundary
    incr track 2
}
if {$m5_offset + $track * $m5_pitch > $end - $halo} {
    error "the corner pins run under the partition"
}

# CLOCK PATHS
# Wire length from the clock pin along the planned trunk: north in the west column to the middle of the spine, east to
# the middle of the group, then the two levels of the H-tree to each column of partitions and out to their clock pins.

set clock_pin_x 0.0
foreach mterm [$partition getMTerms] {
    if {[$mterm getName] eq "clk"} {
        set clock_pin_x [ord::dbu_to_microns [[$mterm getBBox] xCenter]]
    }
}
set group_middle [expr {0.5 * $die_width}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [expr {$end + $column * ($side + $channel) + $clock_pin_x}]
}
set trunk [expr {$spine_middle + $group_middle - $clock_x}]

# RESULTS

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set top_area [expr {$die_width * $die_height - 8 * $side * $side}]

set report [open $build/floorplan.rpt w]
puts $report "scan_flops_swapped $swapped"
puts $report [format "partition_side_um %.3f" $side]
puts $report [format "spine_um %.3f" $spine]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "end_column_um %.3f" $end]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "top_region_um2 %.1f" $top_area]
puts $report [format "top_cell_area_um2 %.1f" $cell_area]
puts $report [format "top_utilization_pct %.1f" [expr {100.0 * $cell_area / $top_area}]]
puts $report "macro_halo_um $halo"
set tech [$db getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts $report "signal_layers $lowest $highest"
foreach name $partitions {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "partition %s %.3f %.3f %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [$inst getOrient]]
}
set pair_middles [list [expr {0.5 * ([lindex $columns 0] + [lindex $columns 1])}] \
    [expr {0.5 * ([lindex $columns 2] + [lindex $columns 3])}]]
for {set column 0} {$column < 4} {incr column} {
    set pair_middle [lindex $pair_middles [expr {$column / 2}]]
    set length [expr {$trunk + abs($group_middle - $pair_middle) + abs($pair_middle - [lindex $columns $column]) \
        + 0.5 * $spine}]
    puts $report [format "clock_path_um u_sc%d u_sc%d %.1f" $column [expr {$column + 4}] $length]
}
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
