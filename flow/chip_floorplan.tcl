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
place_bondpad -bond bondpad_70x70 [get_cells -filter {ref_name =~ sg13g2_IOPad*} *] -offset [list 5.0 [expr {-$pad_offset / 2}]]
remove_io_rows
place_io_terminals [get_pins -of_objects [get_nets -of_objects [get_ports *]] -filter "name == pad"]

# Memory strips and the band follow the height table of a 1,500 um core, scaled to this one. Strips lie
# flush with the west or east core edge, those south of the band mirrored so that every pin edge faces
# the band, and each keeps 40 um of halo on its pin edge.
set scale [expr {$core_height / 1500.0}]
set halo 40.0
set height_table {
    u_hist   177 south both
    u_acc_l1 104 south east
    u_acc_r1 104 south west
    u_acc_l0 104 south east
    u_acc_r0 104 south west
    register  40 {} {}
    band     280 {} {}
    register  40 {} {}
    u_state0 104 north west
    u_state1 104 north east
    u_state2 104 north west
}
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
# Rows of the table are whole cell rows, and strips stand on the row and site grid.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
set halos {}
set row_y $core_y
foreach {item height stack side} $height_table {
    set macros [find_macros $item]
    if {$item eq "band"} {
        set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    }
    set needed [expr {$height * $scale}]
    foreach inst $macros {
        set tall [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        set needed [expr {max($needed, $tall + ($item eq "band" ? 0 : $halo))}]
    }
    set row_height_here [expr {ceil($needed / $row_height - 1e-6) * $row_height}]
    foreach inst $macros {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set tall [ord::dbu_to_microns [$master getHeight]]
        set west_x $core_x
        set east_x [expr {$core_x + [snap [expr {$core_width - $width}] $site_width]}]
        set x [expr {$side eq "east" || ($side eq "both" && [string match *_l* [$inst getName]]) ? $east_x : $west_x}]
        if {$item eq "band"} {
            set x [expr {$core_x + [snap [expr {($core_width - $width) / 2}] $site_width]}]
            set y [expr {$row_y + [snap [expr {($row_height_here - $tall) / 2}] $row_height]}]
            place_strip $inst $x $y R0
            set box [$inst getBBox]
            set band_halo [ord::microns_to_dbu 20.0]
            lappend halos [list [$box xMin] [expr {[$box yMin] - $band_halo}] [$box xMax] [$box yMin]]
            lappend halos [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band_halo}]]
        } elseif {$stack eq "south"} {
            place_strip $inst $x $row_y MX
            lappend halos [list [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$row_y + $tall}]] \
                                [ord::microns_to_dbu [expr {$x + $width}]] [ord::microns_to_dbu [expr {$row_y + $tall + $halo}]]]
        } else {
            set y [expr {$row_y + [snap [expr {$row_height_here - $tall}] $row_height]}]
            place_strip $inst $x $y R0
            lappend halos [list [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - $halo}]] \
                                [ord::microns_to_dbu [expr {$x + $width}]] [ord::microns_to_dbu $y]]
        }
    }
    set row_y [expr {$row_y + $row_height_here}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] has no place in the height table"
    }
}
puts [format "height table: %.1f um of %.1f used below the control logic" [expr {$row_y - $core_y}] $core_height]

# halos and rows
cut_rows
foreach box $halos {
    odb::dbBlockage_create $block {*}$box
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
