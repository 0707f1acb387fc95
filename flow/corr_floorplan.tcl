source [file dirname [info script]]/common.tcl

read_verilog $results/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# band size
# The band spans the core between the two ingest ends. Its height follows from the cell area with the
# scan twins of its flops at the target density. The 24-channel part's band keeps the 57 rows of the
# 18-channel one and is longer by the area of the fourth lane, whose samples enter at each port's end.
set band_widths {
    dpsd_corr 1300.0
    dpsd_corr24 1530.0
}
set band_width [dict get $band_widths $::env(TOP)]
set target_density 0.40
set row_height 3.78
set site_width 0.48
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
}
lassign [scan_growth $block] flops scan_area
set rows [expr {int(ceil(($cell_area + $scan_area) / ($target_density * $band_width) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($band_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "band: cells %.0f um2, scan twins %.0f um2 more for %d flops, %d rows, core %.2f x %.2f um" \
    $cell_area $scan_area $flops $rows $core_width $core_height]

# the top sizes its core from these
set area_file [open $results/reports/cell_area.txt w]
puts $area_file [format "cells %.0f\nscan %.0f\nflops %d" $cell_area $scan_area $flops]
close $area_file

# two rows of margin leave the pins room above and below the rails
set margin_y [expr {2 * $row_height}]
set margin_x [expr {10 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signals stay below Metal4, which the top uses to cross the band
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3

# pins by interface edge
proc port_names {patterns} {
    set names {}
    foreach port [get_ports -quiet $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
set half [expr {$die_width / 2.0}]
set north [port_names {st_* slot_* ch_* nxt_* clk rst_n scan_* test_mode}]
set west [port_names {rhcp_*}]
set east [port_names {lhcp_*}]
set south_west [port_names {sum_r_*}]
set south_east [port_names {sum_l_*}]
set south [port_names {sum_*}]
set south [lmap name $south {expr {$name in $south_west || $name in $south_east ? [continue] : $name}}]
set placed [concat $north $west $east $south_west $south_east $south]
set others {}
foreach port [get_ports *] {
    if {[lsearch -exact $placed [get_full_name $port]] < 0} {
        lappend others [get_full_name $port]
    }
}
if {[llength $others] > 0} {
    puts "pins without an interface group, placed north: $others"
}
set_io_pin_constraint -pin_names [concat $north $others] -region top:*
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south_west -region bottom:0-$half
set_io_pin_constraint -pin_names $south_east -region bottom:$half-$die_width
if {[llength $south] > 0} {
    set_io_pin_constraint -pin_names $south -region bottom:[expr {$half - 100}]-[expr {$half + 100}]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

write_db $results/1_floorplan.odb
