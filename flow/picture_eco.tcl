set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS)/final.def
set block [ord::get_db_block]

# the change's nets and the cells on them, with a 20 um margin
set channel [open $::env(RESULTS)/reports/eco_metal_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set boxes {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the ECO net $name is not in the final DEF"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [ord::microns_to_dbu 20]
set area [list \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]]

# only the change's wires are drawn, over the macro outlines
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $names && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set options {}
foreach {control visible} {
    Layers/* false Layers/Metal1 true Layers/Metal2 true Layers/Metal3 true Layers/Metal4 true Layers/Metal5 true
    Nets/Power false Nets/Ground false Instances/* false
} {
    lappend options -display_option [list $control $visible]
}
save_image -area $area -width 320 {*}$options [file normalize $::env(IMAGE)]
