set platform $::env(PLATFORM_DIR)

# The change's region drawn from a DEF, before or after the change, the same box in both. Cells are shown, and of
# the wiring only the changed nets, highlighted with the used spares, so that the change stands out.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
lassign [split [string trim [read [open $::env(PICTURE_REGION)]]]] x_min y_min x_max y_max

set options {}
foreach control {Instances/Physical/* Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset} {
    lappend options -display_option [list $control false]
}

set file [open $::env(PICTURE_USED)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
        error "used spare $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name 0
}
close $file

set file [open $::env(PICTURE_NETS)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set net [$block findNet [lindex $line 0]]
    if {$net ne "NULL"} {
        gui::highlight_net [$net getName] 1
    }
}
close $file

save_image -area [list $x_min $y_min $x_max $y_max] -width 800 {*}$options $::env(PICTURE_OUT)
