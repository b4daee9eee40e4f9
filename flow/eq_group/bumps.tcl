set build $::env(FLOW_BUILD)

read_db $build/pdn.odb
set block [ord::get_db_block]

# BUMP ARRAY
# A 50 um grid centred on the group, VDD and VSS alternating along rows and columns, with VDD at the southwest bump.
# Each 16 um pad feeds the M9 straps of its net that run under it, at three points along each strap: the pad's
# centre line and 2 um inside its north and south edges.

set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($die_width / $pitch)}]
set rows [expr {int($die_height / $pitch)}]
set first_x [expr {0.5 * ($die_width - ($columns - 1) * $pitch)}]
set first_y [expr {0.5 * ($die_height - ($rows - 1) * $pitch)}]

# M9 STRAPS

foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
}

# FEED POINTS

set table [open $build/bumps.tsv w]
puts $table "bump\tnet\tx_um\ty_um\tstraps\tfeed_points"
set points(VDD) {}
set points(VSS) {}
set count(VDD) 0
set count(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set left [expr {$x - 0.5 * $pad}]
        set right [expr {$x + 0.5 * $pad}]
        set under 0
        set fed 0
        foreach strap $straps($net) {
            lassign $strap strap_left strap_right strap_bottom strap_top
            if {$strap_right <= $left || $strap_left >= $right || $strap_bottom > $y || $strap_top < $y} {
                continue
            }
            incr under
            set point_x [expr {0.5 * (max($left, $strap_left) + min($right, $strap_right))}]
            foreach offset [list [expr {2.0 - 0.5 * $pad}] 0.0 [expr {0.5 * $pad - 2.0}]] {
                lappend points($net) [format {["M9", %.3f, %.3f]} $point_x [expr {$y + $offset}]]
                incr fed
            }
        }
        if {$under == 0} {
            error "bump at $x $y has no $net strap under it"
        }
        puts $table [format "%d_%d\t%s\t%.3f\t%.3f\t%d\t%d" $column $row $net $x $y $under $fed]
        incr count($net)
    }
}
close $table

# SIGN-OFF SOURCES
# The lines of this file are the power sources of the top's sign-off configuration.

set sources [open $build/bump_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    puts $sources "sources.$net = \["
    puts $sources "    [join $points($net) ",\n    "],"
    puts $sources "\]"
}
close $sources

puts "bumps VDD $count(VDD) VSS $count(VSS)"
