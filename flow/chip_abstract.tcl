source [file dirname [info script]]/common.tcl

read_db $results/11_fill.odb
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]

# The layout's signal ports are short Metal5 strips beside the bond pads. In the abstract each one
# becomes its bond pad on TopMetal2, where the supplies' pins already are. The database is not saved.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
            lappend pads [$iterm getInst]
        }
    }
    if {[llength $pads] != 1} {
        error "port [$bterm getName] has [llength $pads] bond pads"
    }
    set box [[lindex $pads 0] getBBox]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}

# The die is closed on every layer that it uses.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
