source [file dirname [info script]]/common.tcl

read_verilog $results/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# core size
# The core is square and sized for 53% utilization in the final layout by the standard cells of both
# levels and the SRAMs. The cells are the synthesized ones with the scan twins of their flops, and
# allowances for the cells still to come: repair buffers and ties as a share of the synthesized area,
# as measured at placement, the clock tree by register, and the hold buffers of the memory inputs.
set target_utilization 0.53
set repair_allowance 0.083
set tree_allowance 3.2
set hold_budget 21000.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    } elseif {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    }
}
lassign [scan_growth $block] flops scan_area
set area_file [open $::env(PARTITION_AREA)]
set partition [read $area_file]
close $area_file
set synthesized [expr {$cell_area + [dict get $partition cells]}]
set scan_area [expr {$scan_area + [dict get $partition scan]}]
set flops [expr {$flops + [dict get $partition flops]}]
set repair_area [expr {$repair_allowance * $synthesized}]
set tree_area [expr {$tree_allowance * $flops}]
set final_cells [expr {$synthesized + $scan_area + $repair_area + $tree_area + $hold_budget}]
set core_side [expr {sqrt(($final_cells + $macro_area) / $target_utilization)}]

# The two history strips lie side by side along the south edge with a channel between them for the host
# link's wires, which sets the least core width.
set history_width [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth]]
set history_channel 80.0
set core_side [expr {max($core_side, 2 * $history_width + $history_channel)}]
set row_height 3.78
set site_width 0.48
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# Around the core lie 60 um of margin, the 180 um pads, and the bond pads and seal ring in the outer
# 140 um. The strips stand flush with the core's west and east edges, so wires that pass their ends
# take the margin, and 35 um left the global route overfull there. The die is rounded to whole
# microns for the pad fillers.
set pad_offset 140.0
set pad_height 180.0
set core_margin 60.0
set die_side [expr {ceil(max($core_width, $core_height) + 2 * ($pad_offset + $pad_height + $core_margin))}]
# A part's outline is frozen once it is set. Revision 3.0 sets each part's from its first routed layout
# on the outline of release 2.0 or 2.0-24: the square core, on the site and row grid, at which the routed
# cells of both levels and the SRAMs fill 53%. Later netlists are reported against it and must not move
# it. A part without a frozen outline takes the estimate.
set frozen_outlines {
    dpsd_chip {1659.84 1663.20 2424.0}
    dpsd_chip24 {1714.56 1716.12 2477.0}
}
set estimated [list $core_width $core_height $die_side]
if {[dict exists $frozen_outlines $::env(TOP)]} {
    lassign [dict get $frozen_outlines $::env(TOP)] core_width core_height die_side
    puts [format "core: estimate %.2f x %.2f, die %.0f; frozen outline %.2f x %.2f, die %.0f" {*}$estimated \
        $core_width $core_height $die_side]
} else {
    puts [format "core: estimate %.2f x %.2f, die %.0f, no frozen outline" {*}$estimated]
}
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "core: cells %.0f um2 (block %.0f), scan twins %.0f, repair %.0f, tree %.0f, hold %.0f, memories %.0f" \
    $synthesized [dict get $partition cells] $scan_area $repair_area $tree_area $hold_budget $macro_area]
puts [format "core: side %.1f um, core %.2f x %.2f, die %.0f" $core_side $core_width $core_height $die_side]
set size_file [open $results/reports/floorplan_size.txt w]
foreach name {synthesized scan_area flops repair_area tree_area hold_budget final_cells macro_area core_side core_width core_height die_side} {
    puts $size_file "$name [set $name]"
}
close $size_file

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# pad ring
# The supplies are joined first, so that the rings of the abutting pads join these nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Each side takes its sixteen pads at an even pitch, in the order of the pad table, counted from the
# south-west: west and east from south to north, south and north from west to east.
set pad_width 80.0
set side_start [expr {$pad_offset + $pad_height}]
set side_length [expr {$die_side - 2 * $side_start}]
set pad_pitch [expr {$side_length / 16.0}]
set rows {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}
set table [open [file dirname [info script]]/pads.csv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line ,] side position instance signal
    set location [expr {round($side_start + ($position - 0.5) * $pad_pitch - $pad_width / 2)}]
    place_pad -row [dict get $rows $side] -location $location $instance
}
close $table
place_corners sg13g2_Corner
foreach row [dict values $rows] {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
# The reserved pads have no port and their leads are not connected, so they get no bond pad. Supply
# pads have no pad pin and are bonded.
set bonded [lmap inst [$block getInsts] {
    set pad [$inst findITerm pad]
    set unconnected [expr {$pad ne "NULL" && [$pad getNet] eq "NULL"}]
    expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && !$unconnected ? [$inst getName] : [continue]}
}]
place_bondpad -bond bondpad_70x70 [get_cells $bonded] -offset [list 5.0 [expr {-$pad_offset / 2}]]
remove_io_rows
# Each signal port gets one terminal, on Metal5 over its pad cell's pad pin, which stacks every metal
# there. The bond pads' terminals on TopMetal2 would put the port nets above the signal layers, and a
# second terminal on a port stops the router's checker. Supply ports keep the bond pads' terminals.
set terminal_layer [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set pad_pin NULL
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq "NULL"} {
        error "port [$bterm getName] reaches no pad cell"
    }
    set box [$pad_pin getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $terminal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}

# Memory strips and the band
# Every single-port strip stands flush with the west core edge, so that the east part of the core, 866 um
# wide, is free from the south stack to the north stack for the logic and the wires that pass the
# stacks. Strips south of the band are mirrored and those north of it are not, so that every pin edge
# faces the band. The strip next to the band faces a register region under or over the band; each other
# strip faces a corridor between its pin edge and the back of its neighbour, which opens into the east
# part at the strips' east end and carries only that strip's own wires (about 160 to 180 signal nets
# each). The two history strips lie side by side along the south edge, the west one facing the corridor
# under the last accumulator strip and the east one the east part. The band stands 40 um in from the
# west edge, for the wires to its RHCP sample pins, and leaves 300 um at its east end, which joins the
# east part south and north of it. Rows of the table, from the south edge, are a macro and the space on
# its pin side: the corridor, the register region or the band's halos.
set corridor 80.0
set register_south 130.0
set register_north 120.0
set band_halo 20.0
set band_west 40.0
set pin_halo 3.78
set pin_cells 18.9
set mouth 20.16
set layout_table [list \
    u_hist   MX $corridor \
    u_acc_l1 MX $corridor \
    u_acc_l0 MX $corridor \
    u_acc_r1 MX $corridor \
    u_acc_r0 MX $register_south \
    band     R0 $band_halo \
    u_state0 R0 $register_north \
    u_state1 R0 $corridor \
    u_state2 R0 $corridor]
proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*\[/.\]${pattern}*/u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc place_strip {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
# Strips stand on the row and site grid.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
proc up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc box_dbu {x0 y0 x1 y1} {
    return [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
}
# hard halos (no cells) and corridors (soft: no cells in global placement, buffers allowed)
set halos {}
set corridors {}
set row_y $core_y
foreach {item orientation space} $layout_table {
    if {$item eq "band"} {
        set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    } else {
        set macros [find_macros $item]
    }
    if {[llength $macros] == 0} {
        error "no macro for $item"
    }
    set tall 0.0
    foreach inst $macros {
        set tall [expr {max($tall, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
    foreach inst $macros {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set x $core_x
        if {$item eq "band"} {
            set x [expr {$core_x + [snap $band_west $site_width]}]
        } elseif {$item eq "u_hist" && [string match *hist_l* [$inst getName]]} {
            set x [expr {$core_x + [snap [expr {$core_width - $width}] $site_width]}]
        }
        if {$item eq "band"} {
            # The band stands on the row grid, which is also the top's Metal3 and Metal5 track grid, so
            # that the top's wires meet its side pins on their own tracks. Off the grid by 0.03 um, they
            # came within 0.19 um of the pins' wires inside the band.
            set y [expr {$core_y + [up [expr {$row_y + [up $band_halo $row_height] - $core_y}] $row_height]}]
            set band_top [expr {$y + $height}]
            place_strip $inst $x $y R0
            lappend halos [box_dbu $x [expr {$y - $band_halo}] [expr {$x + $width}] $y]
            lappend halos [box_dbu $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $band_halo}]]
            continue
        }
        if {$orientation eq "MX"} {
            # pins on the top edge, the space above
            set y $row_y
            set pin_y [expr {$y + $height}]
            set sign 1
        } else {
            # pins on the bottom edge, the space below
            set y [expr {$row_y + [up $space $row_height]}]
            set pin_y $y
            set sign -1
        }
        place_strip $inst $x $y $orientation
        set halo_end [expr {$pin_y + $sign * $pin_halo}]
        lappend halos [box_dbu $x [expr {min($pin_y, $halo_end)}] [expr {$x + $width}] [expr {max($pin_y, $halo_end)}]]
        # The east history strip faces the open east part and has no corridor.
        if {$space == $corridor && $x == $core_x} {
            set cells_end [expr {$halo_end + $sign * $pin_cells}]
            set far_end [expr {$pin_y + $sign * [up $space $row_height]}]
            lappend corridors [box_dbu $x [expr {min($cells_end, $far_end)}] [expr {$x + $width}] [expr {max($cells_end, $far_end)}]]
        }
        # The corridor's wires turn north or south where it opens, beside the strip's east end, and the
        # passing wires hug that end too. Cells there took the vertical tracks, so a strip of the east part
        # beside each strip and its space is kept free of logic in global placement.
        if {$x == $core_x} {
            set row_top [expr {$row_y + $height + [up $space $row_height]}]
            lappend corridors [box_dbu [expr {$x + $width}] $row_y [expr {$x + $width + $mouth}] $row_top]
        }
    }
    if {$item eq "band"} {
        set row_y [expr {$band_top + [up $band_halo $row_height]}]
    } else {
        set row_y [expr {$row_y + $tall + [up $space $row_height]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] has no place in the layout table"
    }
}
if {$row_y > $core_y + $core_height} {
    error [format "the layout table needs %.1f um of a %.1f um core" [expr {$row_y - $core_y}] $core_height]
}
puts [format "layout table: %.1f um of %.1f used, %.1f left at the north edge" \
    [expr {$row_y - $core_y}] $core_height [expr {$core_y + $core_height - $row_y}]]

# halos, corridors and rows
cut_rows
foreach box $halos {
    odb::dbBlockage_create $block {*}$box
}
foreach box $corridors {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

# North-east keep-out for the next revision's sensors: no cells, no rows and no wires below TopMetal1.
set keepout [list [expr {$core_x + $core_width * 0.8}] [expr {$core_y + $core_height * 0.8}] \
                  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
# Rows stop one site short of the keep-out and the row below it stops too, so that no cell touches its
# edge.
set row_stop [expr {$keep_x0 - [ord::microns_to_dbu $site_width]}]
set row_top [expr {$keep_y0 - [ord::microns_to_dbu $row_height]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_top || [$box xMax] <= $row_stop} {
        continue
    }
    set site [$row getSite]
    set site_step [$site getWidth]
    set sites [expr {($row_stop - [$box xMin]) / $site_step}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $site_step
    }
}

write_db $results/1_floorplan.odb
