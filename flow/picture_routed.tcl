set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS)/final.def

# signal wires on Metal2 to Metal5 over the cells and macros, without the supply grid
set options {}
foreach {control visible} {
    Layers/* false Layers/Metal2 true Layers/Metal3 true Layers/Metal4 true Layers/Metal5 true
    Nets/Power false Nets/Ground false Instances/* true Misc/Instances/Names false Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 440 {*}$options [file normalize $::env(IMAGE)]
