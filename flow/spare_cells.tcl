source [file dirname [info script]]/common.tcl

load_stage 5_stitch
set db [ord::get_db]
set block [ord::get_db_block]
set share $::env(SPARE_AREA)

# Each group hangs on one tie cell, whose eight loads are the kit's fanout limit. The two kinds
# alternate within a region.
set group_kinds {
    {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_o21ai_1 sg13g2_mux2_1}
}
set tie_master sg13g2_tielo
set tie_pin L_LO

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set kind_areas {}
foreach kind $group_kinds {
    set area [area_of [$db findMaster $tie_master]]
    foreach name $kind {
        set area [expr {$area + [area_of [$db findMaster $name]]}]
    }
    lappend kind_areas $area
}

# logic cells of the level
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    lappend logic $inst
    set logic_area [expr {$logic_area + [area_of $master]}]
}
set report [open $results/reports/spare_cells.txt w]
puts $report "logic cells [llength $logic], area [format %.1f $logic_area] um2, spare share $share"

if {$share <= 0} {
    puts $report "no spare cells"
    close $report
    write_db $results/5_spares.odb
    exit
}

# regions: the module of each named register, the rest by the nearest of them
# Synthesis flattens the netlist and names only registers and kept cells after their module, so
# the other cells take the module of the nearest named cell in the global placement.
proc module_of {name} {
    set parts [split [string map {\\ ""} $name] /]
    if {[llength $parts] < 2} {
        return ""
    }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] /]
    }
    return [lindex $parts 0]
}

set bin 40.0
set bins [dict create]
set unnamed {}
set members [dict create]
foreach inst $logic {
    lassign [location $inst] x y
    set module [module_of [$inst getName]]
    if {$module eq ""} {
        lappend unnamed [list $x $y]
        continue
    }
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $x $y $module]
    dict lappend members $module [list $x $y]
}
if {[dict size $members] == 0} {
    error "spare cells: no cell of the level is named after a module"
}

proc nearest_module {x y} {
    set column [expr {int($x / $::bin)}]
    set row [expr {int($y / $::bin)}]
    set best ""
    set best_distance Inf
    set found_ring -1
    for {set ring 0} {$found_ring < 0 || $ring <= $found_ring + 1} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring || ![dict exists $::bins "[expr {$column + $i}] [expr {$row + $j}]"]} {
                    continue
                }
                foreach cell [dict get $::bins "[expr {$column + $i}] [expr {$row + $j}]"] {
                    lassign $cell cell_x cell_y module
                    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $module
                    }
                }
            }
        }
        if {$best ne "" && $found_ring < 0} {
            set found_ring $ring
        }
    }
    return $best
}

foreach point $unnamed {
    lassign $point x y
    dict lappend members [nearest_module $x $y] $point
}

# groups per region, by largest remainder on the cell counts
set mean_area [expr {[tcl::mathop::+ {*}$kind_areas] / [llength $kind_areas]}]
set total_groups [expr {max(1, round($share * $logic_area / $mean_area))}]
set total_cells [llength $logic]
set shares {}
set given 0
dict for {module points} $members {
    set exact [expr {double($total_groups) * [llength $points] / $total_cells}]
    dict set groups_of $module [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend shares [list $module [expr {$exact - int($exact)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$total_groups - $given - 1}]] {
    dict incr groups_of [lindex $item 0]
}

# Each region is cut into as many parts of equal cell count as it has groups, across the longer
# side each time. A group goes to the cell nearest its part's centroid, so that it stands among
# the region's logic.
proc split_points {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $points]) * $first / $parts)}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# The global placement leaves cells over macros and in blockages. An anchor keeps 10 um in x, more
# than half a group's width, and 5 um in y from them, so that the legalized group stays beside it.
proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [microns [$inst getBBox]] x_min y_min x_max y_max
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign [microns $halo] left bottom right top
            set x_min [expr {$x_min - $left}]
            set y_min [expr {$y_min - $bottom}]
            set x_max [expr {$x_max + $right}]
            set y_max [expr {$y_max + $top}]
        }
        lappend obstacles [list $x_min $y_min $x_max $y_max]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [microns [$blockage getBBox]]
}

proc clear {x y} {
    foreach box $::obstacles {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min - 10 && $x < $x_max + 10 && $y > $y_min - 5 && $y < $y_max + 5} {
            return 0
        }
    }
    return 1
}

proc anchor {points} {
    set count [llength $points]
    set center_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    set keyed [lmap point $points {list [expr {hypot([lindex $point 0] - $center_x, [lindex $point 1] - $center_y)}] $point}]
    foreach item [lsort -real -index 0 $keyed] {
        if {[clear {*}[lindex $item 1]]} {
            return [lindex $item 1]
        }
    }
    error "spare cells: no free place among [llength $points] cells around ($center_x, $center_y)"
}

proc short_name {module} {
    return [regsub {^u_} [lindex [split $module /] end] ""]
}

# groups, each in a row beside its anchor
set spares {}
set ties {}
set targets [dict create]
puts $report "region\tcells\tgroups"
dict for {module count} $groups_of {
    puts $report "$module\t[llength [dict get $members $module]]\t$count"
}
puts $report "group\tregion\tcells\tx\ty"
dict for {module count} $groups_of {
    if {$count == 0} {
        continue
    }
    set tag [short_name $module]
    set number 0
    foreach part [split_points [dict get $members $module] $count] {
        lassign [anchor $part] x y
        set group spare_${tag}_$number
        set kind [lindex $group_kinds [expr {$number % [llength $group_kinds]}]]
        set net [odb::dbNet_create $block ${group}_tie]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${group}_[regsub {^sg13g2_} $tie_master ""]]
        [$tie findITerm $tie_pin] connect $net
        set cells [list $tie]
        foreach name $kind {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${group}_[regsub {^sg13g2_} $name ""]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend cells $inst
            lappend spares $inst
        }
        lappend ties $tie

        set width [tcl::mathop::+ {*}[lmap inst $cells {ord::dbu_to_microns [[$inst getMaster] getWidth]}]]
        set left [expr {$x - $width / 2}]
        foreach inst $cells {
            $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            dict set targets [$inst getName] [list $left $y]
            set left [expr {$left + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        }
        $net setDoNotTouch 1
        puts $report "$group\t$module\t[join [concat $tie_master $kind] ,]\t[format %.1f $x]\t[format %.1f $y]"
        incr number
    }
}

# The detailed placer legalizes every placed cell, so the other cells go back to their global places
# after it. The placement stage places them afresh around the spares.
set places [lmap inst $logic {list {*}[$inst getLocation] [$inst getOrient]}]
detailed_placement
foreach inst $logic place $places {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# spares stay where they are and as they are through repair, the clock tree and the ECOs
set worst 0.0
foreach inst [concat $ties $spares] {
    lassign [dict get $targets [$inst getName]] target_x target_y
    set box [$inst getBBox]
    set moved [expr {abs([ord::dbu_to_microns [$box xMin]] - $target_x) + abs([ord::dbu_to_microns [$box yMin]] - $target_y)}]
    set worst [expr {max($worst, $moved)}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
global_connect

set spare_area 0.0
set by_master [dict create]
foreach inst [concat $ties $spares] {
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    dict incr by_master [[$inst getMaster] getName]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report "cell\tcount"
dict for {name count} $by_master {
    puts $report "$name\t$count"
}
puts $report "groups [llength $ties], spare cells [llength $spares], tie cells [llength $ties]"
puts $report "spare area [format %.1f $spare_area] um2, [format %.2f [expr {100 * $spare_area / $logic_area}]]% of the logic,\
    [format %.3f [expr {100 * $spare_area / $core_area}]]% of the core"
puts $report "largest move in legalization [format %.2f $worst] um"
close $report
puts "spare cells: [llength $ties] groups, [llength $spares] spares, [format %.1f $spare_area] um2"
report_design_area

write_db $results/5_spares.odb
