set platform $::env(PLATFORM_DIR)

# The region around the cells that the ECO added, drawn from a DEF, before or after the ECO. The region is the box
# of the added cells in the ECO's DEF with a margin, so both pictures show the same place.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set region [split [string trim [read [open $::env(PICTURE_REGION)]]]]
lassign $region x_min y_min x_max y_max

# Cells alone, without wires, fill or the power grid, so that the new cells show among the old. After the ECO the
# added cells are highlighted.

set hidden {Instances/Physical/* Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_ADDED)]} {
    set block [ord::get_db_block]
    set names [split [string trim [read [open $::env(PICTURE_ADDED)]]] "\n"]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "added cell $name is not in $::env(PICTURE_DEF)"
        }
        gui::highlight_inst $name 0
    }
}
save_image -area [list $x_min $y_min $x_max $y_max] -width 640 {*}$options $::env(PICTURE_OUT)
