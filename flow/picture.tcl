set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS)/place.def

# cells, macros and their straps, and the ring
set options {}
foreach {control visible} {
    Layers/* false Layers/Metal4 true Layers/Metal5 true Layers/TopMetal2 true
    Instances/* true Misc/Instances/Names false Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 600 {*}$options [file normalize $::env(IMAGE)]
