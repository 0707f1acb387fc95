set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS)/place.def

# macros and the density of the placed cells, without the supply grid
set options {}
foreach {control visible} {
    Layers/* false Layers/Metal4 true Nets/Power false Nets/Ground false
    Instances/* true Misc/Instances/Names false Misc/Instances/Pins false {Heat Maps/Placement Density} true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 440 {*}$options [file normalize $::env(IMAGE)]
