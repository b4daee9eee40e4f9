set build $::env(FLOW_BUILD)

read_db $build/floorplan.odb

# SUPPLY NETS

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSET
# An M5 strap that ends half over the side of a macro gets no via to its supply rows, so the straps' offset is the
# first, in steps of one track, that keeps both straps of every pair clear of the macros' sides.

set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_width [ord::dbu_to_microns [[$block getCoreArea] dx]]
set sides {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sides [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
    }
}
set strap_width 0.12
set strap_pitch 5.4
set clearance 0.15
for {set step 0} {$step < 112} {incr step} {
    set strap_offset [expr {0.3 + 0.048 * $step}]
    set clear 1
    for {set x [expr {$core_left + $strap_offset}]} {$x < $core_left + $core_width} {set x [expr {$x + $strap_pitch}]} {
        foreach strap_left [list $x [expr {$x + $strap_width + 0.072}]] {
            foreach side $sides {
                if {$strap_left < $side + $clearance && $strap_left + $strap_width > $side - $clearance} {
                    set clear 0
                }
            }
        }
    }
    if {$clear} {
        break
    }
}

puts [format "M5 strap offset %.3f um" $strap_offset]

# CORE GRID
# Rails on M1 and M2 along every row, M5 straps across them and M6 straps on top, which are the partition's supply
# pins. The top's M7 straps land on the M6 straps over the whole area. A 5.4 um pitch keeps the estimated drop to
# 1.5 mV of the partition's 3.8 mV.

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# STRAPS BESIDE THE MACROS
# The rails stop at each macro's halo, so the rail ends there can lie almost a strap pitch beyond the last strap
# and are fed from one side only. The blind update's registers beside the tap SRAM drew 4.8 mV at such ends. One
# more M5 pair just outside each halo edge that faces rows feeds them, on the track grid of the other straps, moved
# away from the macro by whole tracks where it would touch a regular pair.

set halo 2.0
set pair_width [expr {2 * $strap_width + 0.072}]
set core_right [expr {$core_left + $core_width}]
set side_straps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set macro_right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set tracks_left [expr {int(floor(($macro_left - $halo - $clearance - $pair_width - $core_left - 0.3) / 0.048))}]
    set tracks_right [expr {int(ceil(($macro_right + $halo + $clearance - $core_left - 0.3) / 0.048))}]
    foreach tracks [list $tracks_left $tracks_right] away {-1 1} {
        for {set moved 0} {$moved < 20} {incr moved} {
            set offset [expr {0.3 + 0.048 * $tracks}]
            set regular [expr {fmod($offset - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
            if {$regular >= $pair_width + 0.1 && $regular <= $strap_pitch - $pair_width - 0.1} {
                break
            }
            incr tracks $away
        }
        if {$offset < 0.3 || $core_left + $offset + $pair_width > $core_right - 0.3} {
            continue
        }
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $offset \
            -number_of_straps 1
        lappend side_straps [format %.3f [expr {$core_left + $offset}]]
    }
}
puts "M5 pairs beside the macros at x = $side_straps um"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The SRAMs carry their supply on M4 rows, which the M5 straps cross.

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build/pdn.odb
