source [file dirname [info script]]/common.tcl

load_stage 2_scan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc min_width {box} {
    lassign $box x0 y0 x1 y1
    return [expr {min($x1 - $x0, $y1 - $y0)}]
}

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
# The TopMetal2 pairs are centred in the core's height, so that the last pair keeps 5 um from the ring
# whatever the core's size. From the stock offset, one pair straddled the north edge 4.5 um from it.
set core_box [$block getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core_box yMax] - [$core_box yMin]}]]
set strap_pitch $::env(TOPMETAL2_PITCH)
set pair_height 14.0
set pairs [expr {int(floor(($core_height - 2 * 13.6 - $pair_height) / $strap_pitch)) + 1}]
set strap_offset [expr {round(($core_height - ($pairs - 1) * $strap_pitch - $pair_height) / 2 / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch $strap_pitch -offset $strap_offset \
    -number_of_straps $pairs -extend_to_core_ring

# Metal5 pairs at the TopMetal1 pitch, each line on a track between two rails. Lines centred on rails
# left pdngen unable to join the rails around them (PDN-0179).
# The pairs start three rows up, at least 24 um from every SRAM pin edge on the side of its wires. Half
# a pitch up, a pair ran along u_state0's pin edge and out through the west margin, where the 24-channel
# global route then exceeded its reserve on 4 gcell edges. The keep-out's obstructions cut the lines.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set track_pitch [ord::dbu_to_microns [[$tech findLayer Metal5] getPitchY]]
set metal5_width 0.8
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
    -pitch [expr {20 * $row_height}] -offset [expr {3 * $row_height + 4 * $track_pitch}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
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
define_pdn_grid -name band -voltage_domains CORE -macro -cells $::env(PARTITION_CELL)
add_pdn_connect -grid band -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# TopMetal2 lines wider than 5 um need 5 um to a line that runs beside them for over 50 um (TM2.bR)
set wide 5.0
set beside 50.0
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend lines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
            }
        }
    }
}
set too_close 0
foreach first $lines {
    foreach second $lines {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {[min_width $first] <= $wide && [min_width $second] <= $wide} {
            continue
        }
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {($gap_y > 0 && $gap_y < $wide && $run_x > $beside) || ($gap_x > 0 && $gap_x < $wide && $run_y > $beside)} {
            puts "TopMetal2 too close: $first and $second"
            incr too_close
        }
    }
}
if {$too_close > 0} {
    error "$too_close TopMetal2 pairs closer than $wide um"
}
puts "TopMetal2: [llength $lines] lines checked for spacing"

write_db $results/3_pdn.odb
