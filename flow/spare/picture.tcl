set platform $::env(PLATFORM_DIR)

# A level with its spare cells highlighted, drawn from its final DEF. Cells alone, without wires, fill or the power
# grid, so that the small clusters show among the logic.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hidden {Instances/Physical/* Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [open $::env(PICTURE_SPARES)]]] "\n"] {
    if {[string match "#*" $line]} {
        continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
        error "spare cell $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name 0
    incr count
}
if {$count == 0} {
    error "no spare cell listed in $::env(PICTURE_SPARES)"
}
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 \
    {*}$options $::env(PICTURE_OUT)
