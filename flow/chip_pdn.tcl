source [file dirname [info script]]/common.tcl

load_stage 2_scan
set block [ord::get_db_block]

# supply nets of cells, pads, memories and the band
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, TopMetal1 straps down to them, TopMetal2 across, and a ring on both fed by the pads.
# TopMetal2 wider than 5 um keeps 5 um to a neighbour along it, so the ring's lines stand 5 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory straps. The memories take their supplies on Metal4 columns along the pin edge: VDD! and VSS!
# from the pin edge, VDDARRAY! and VSS! beyond. Metal5 straps cross the columns inside each span and meet
# the TopMetal1 straps above. Offsets count from the pin edge.
set strap_width 4.0
set strap_plan {
    RM_IHPSG13_1P_64x64_c2_bm_bist  {VDD 2.0 VSS 10.0 VDD 18.0 VSS 26.0 VDD 34.0 VSS 41.0 VDD 49.0 VSS 57.0}
    RM_IHPSG13_2P_256x32_c2_bm_bist {VDD 2.0 VSS 10.0 VDD 18.0 VSS 26.0 VDD 34.0 VSS 42.0 VDD 56.0 VSS 64.0
                                     VDD 72.0 VSS 80.0 VDD 88.0 VSS 96.0 VDD 104.0 VSS 112.0 VDD 120.0 VSS 128.0}
}
foreach {macro straps} $strap_plan {
    set height [ord::dbu_to_microns [[[ord::get_db] findMaster $macro] getHeight]]
    set orientations {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro} {
            lappend orientations [$inst getOrient]
        }
    }
    foreach orientation [lsort -unique $orientations] {
        set grid ${macro}_$orientation
        define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $macro -orient $orientation
        foreach {net offset} $straps {
            if {$orientation eq "MX"} {
                set offset [expr {$height - $offset - $strap_width}]
            }
            add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height -offset $offset \
                -nets $net -number_of_straps 1
        }
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}

# the band's Metal5 pins meet the TopMetal1 straps that cross it
define_pdn_grid -name band -voltage_domains CORE -macro -cells dpsd_corr
add_pdn_connect -grid band -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/3_pdn.odb
