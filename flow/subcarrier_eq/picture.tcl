set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# The picture is drawn from the DEF, with the same LEF views.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $build/final/subcarrier_eq.def

# Cells, macros and the routing, without fill or the power grid, 480 pixels across.

set hidden {Instances/Physical/* Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 480 {*}$options $build/final/subcarrier_eq.png
