set build $::env(FLOW_BUILD)

read_db $build/floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# M5 and M6 straps in the top regions continue the south row's partition grid (5.4 um, offsets from the partition's
# core corner, which lies 1.08 um inside its outline). M7 keeps the same pitch, so each partition sees the same M7
# straps over its M6 pins. The bumps sit on a 50 um grid centred on the group, and each bump column falls midway
# between a VDD and a VSS strap of M9, so that a pad covers the same width of M9 of either net.

set pitch 5.4
set south [[$block findInst u_sc0] getBBox]
set partition_core_x [expr {[ord::dbu_to_microns [$south xMin]] + 1.08}]
set partition_core_y [expr {[ord::dbu_to_microns [$south yMin]] + 1.08}]
set m5_offset [expr {fmod($partition_core_x + 0.3, $pitch)}]
set m6_offset [expr {fmod($partition_core_y + 0.513, $pitch)}]

# An M7 strap across the end of an M6 pin gets no via, so the M7 straps (VDD and VSS, 2.7 um apart) are set as far
# as they can be from both ends of the partition's M6 pins.

set pin_left 1e9
set pin_right -1e9
foreach mterm [[[$block findInst u_sc0] getMaster] getMTerms] {
    if {[$mterm getName] ne "VDD"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_left [expr {min($pin_left, [ord::dbu_to_microns [$box xMin]])}]
            set pin_right [expr {max($pin_right, [ord::dbu_to_microns [$box xMax]])}]
        }
    }
}
set half_pitch [expr {0.5 * $pitch}]
set pin_span [expr {fmod($pin_right - $pin_left, $half_pitch)}]
if {$pin_span > 0.5 * $half_pitch} {
    set m7_shift [expr {0.5 * $pin_span}]
} else {
    set m7_shift [expr {0.5 * ($pin_span + $half_pitch)}]
}
set m7_offset [expr {fmod([ord::dbu_to_microns [$south xMin]] + $pin_left + $m7_shift, $pitch)}]

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_pitch 50.0
set bump_columns [expr {int($die_width / $bump_pitch)}]
set first_bump_x [expr {0.5 * ($die_width - ($bump_columns - 1) * $bump_pitch)}]
set m9_width 4.0
set m9_spacing 1.0
set m9_pitch [expr {2 * ($m9_width + $m9_spacing)}]
set m9_offset [expr {fmod($first_bump_x - 0.5 * ($m9_spacing + $m9_width), $m9_pitch)}]

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps as in the partition, M7 straps over the whole group, and M8 and M9 at their
# widest for the supply alone. M9 carries the pins on which the bumps land.

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Vias as pdngen packs them would break the cut spacing rules: V6 cuts stand 34 nm apart, where 45 are needed, and
# V8 arrays fail the GDS wire check. These pitches space them out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The top's M7 straps run over the partitions and land on their M6 supply pins. The halo keeps the top's lower straps
# off the partitions' pin edge.

define_pdn_grid -name partitions -macro -cells subcarrier_eq -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/pdn.odb
