source [file dirname [info script]]/common.tcl

load_stage 6_place
set db [ord::get_db]
set block [ord::get_db_block]
set span_limit $::env(CLOCK_GATE_SPAN)
set least_registers 8

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc span_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc mean_place {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
    return [list $x $y]
}

# the band of the hardened block, which no gate's subtree crosses
set band ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
        set box [$inst getBBox]
        set band [list [microns [$box yMin]] [microns [$box yMax]]]
    }
}

# latches take their clock on GATE or GATE_N, registers and memories on a clock pin
proc holds_register {sinks} {
    foreach sink $sinks {
        if {[[[lindex $sink 2] getMTerm] getName] ni {GATE GATE_N}} {
            return 1
        }
    }
    return 0
}

# Regions of one gate's sinks. Sinks on both sides of the band are parted at its middle first. A
# region wider or taller than the limit is then cut across its longer side at the widest gap in its
# middle half, while both parts keep the least bank size.
# A side that holds no register stays with the other side. A scan lockup latch is placed between the
# last register of its domain and the next flop of the chain, and can land across the band from the
# gate's registers, where a copy of its own would clock the latch alone.
proc split_sides {sinks} {
    global band
    if {$band eq ""} {
        return [list $sinks]
    }
    lassign $band bottom top
    set ys [lmap sink $sinks {lindex $sink 1}]
    if {[tcl::mathfunc::min {*}$ys] >= $bottom || [tcl::mathfunc::max {*}$ys] <= $top} {
        return [list $sinks]
    }
    set middle [expr {($bottom + $top) / 2.0}]
    set south [lmap sink $sinks {expr {[lindex $sink 1] < $middle ? $sink : [continue]}}]
    set north [lmap sink $sinks {expr {[lindex $sink 1] >= $middle ? $sink : [continue]}}]
    if {![holds_register $south] || ![holds_register $north]} {
        return [list $sinks]
    }
    return [list $south $north]
}

# A region that still spans the band holds registers on one side alone, and its gate stands with them.
proc place_of {region} {
    global band
    if {$band ne ""} {
        set ys [lmap sink $region {lindex $sink 1}]
        if {[tcl::mathfunc::min {*}$ys] < [lindex $band 0] && [tcl::mathfunc::max {*}$ys] > [lindex $band 1]} {
            return [mean_place [lmap sink $region {expr {[holds_register [list $sink]] ? $sink : [continue]}}]]
        }
    }
    return [mean_place $region]
}

proc split_span {sinks} {
    global span_limit least_registers
    set count [llength $sinks]
    lassign [span_of $sinks] width height
    if {max($width, $height) <= $span_limit || $count < 2 * $least_registers} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set first [expr {max($least_registers, $count / 4)}]
    set last [expr {min($count - $least_registers, 3 * $count / 4)}]
    set cut $first
    set widest -1.0
    for {set index $first} {$index <= $last} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [split_span [lrange $sorted 0 [expr {$cut - 1}]]] [split_span [lrange $sorted $cut end]]]
}

# A copy gets its own enable: a copy of the enable's last logic cell where every input of that cell
# can take one more load within the fanout limit of 8, else a buffer. Either stands beside the copy.
proc copy_enable {enable name place} {
    global db block
    set driver NULL
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set copyable 0
    if {$driver ne "NULL"} {
        set cell [$driver getInst]
        set master [$cell getMaster]
        set copyable [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$cell isDoNotTouch]}]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [load_count [$iterm getNet]] >= 8)} {
                set copyable 0
            }
        }
    }
    set net [odb::dbNet_create $block $name]
    if {$copyable} {
        set copy [odb::dbInst_create $block $master ${name}_cell]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$copy findITerm [[$driver getMTerm] getName]] connect $net
        set kind "copy of [$master getName]"
    } else {
        set copy [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${name}_cell]
        [$copy findITerm A] connect $enable
        [$copy findITerm X] connect $net
        set kind "buffer"
    }
    $copy setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
    $copy setPlacementStatus PLACED
    return [list $net $kind]
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc place_at {inst place} {
    $inst setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
    $inst setPlacementStatus PLACED
}

# gates and their sinks
set report [open $results/reports/clock_gates_split.txt w]
puts $report "span limit $span_limit um, least bank $least_registers registers, places from the core origin"
set origin_x [microns [[$block getCoreArea] xMin]]
set origin_y [microns [[$block getCoreArea] yMin]]
set gates [clock_gates $block]
set copies 0
foreach gate $gates {
    set name [string map {\\ ""} [$gate getName]]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        error "clock gate $name drives nothing"
    }
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [concat [center_of [$iterm getInst]] [list $iterm]]
        }
    }
    if {[llength $sinks] == 0} {
        error "clock gate $name drives no sink"
    }
    lassign [span_of $sinks] width height
    set regions {}
    foreach side [split_sides $sinks] {
        lappend regions {*}[split_span $side]
    }
    set regions [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $regions]
    puts $report [format "%s: %d sinks over %.0f x %.0f um, %d regions" $name [llength $sinks] $width $height \
        [llength $regions]]

    # The gate keeps the largest region, and each other region gets a copy on a clock net of its own,
    # with the same clock and test enable.
    set enable [[$gate findITerm GATE] getNet]
    set index 0
    foreach region $regions {
        set place [place_of $region]
        lassign [span_of $region] width height
        if {$index == 0} {
            place_at $gate $place
            set kind "own"
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            [$copy findITerm SCE] connect [[$gate findITerm SCE] getNet]
            lassign [copy_enable $enable "[$gate getName]_enable$index" $place] copy_net kind
            [$copy findITerm GATE] connect $copy_net
            set clock [odb::dbNet_create $block "[$gate getName]_clock$index"]
            $clock setSigType CLOCK
            [$copy findITerm GCLK] connect $clock
            foreach sink $region {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $clock
            }
            place_at $copy $place
            incr copies
        }
        puts $report [format "  %-60s %4d sinks over %4.0f x %4.0f um at %7.1f %7.1f, enable %s" \
            [string map {\\ ""} [$copy getName]] [llength $region] $width $height \
            [expr {[lindex $place 0] - $origin_x}] [expr {[lindex $place 1] - $origin_y}] $kind]
        incr index
    }
}
puts $report "[llength $gates] gates, $copies copies"
close $report
puts "clock gates: [llength $gates] found, $copies copies added"

# The enables' fanout and the new cells' places are repaired and legalized with the rest.
if {$copies > 0} {
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement
    global_connect
}

write_db $results/6_gates.odb
