source [file dirname [info script]]/common.tcl

# memory clock leads, as an ECO on the routed chip
# The feeds' cells were chosen on the global route's estimate, and the routed leads came out up to 0.1 ns
# lower. This session times the routed wires at the slow corner, with the capacitance that sign-off
# gives that corner, and gives each feed the cell that brings its lead nearest the aim. Only the nets of
# the feeds that change are routed again.
# A feed that moves to another branch is timed on its old wire until it is routed, and at 18 channels
# two feeds so moved ended 0.08 and 0.13 ns from where this session put them. The ECO therefore runs
# twice: the second round (LEAD_MOVES=0) sizes every feed again on its routed wires, and moves none.
set from $::env(LEAD_FROM)
set to $::env(LEAD_TO)
set moves $::env(LEAD_MOVES)
load_stage $from 1
set block [ord::get_db_block]
extract_routed
set nominal $results/${to}_nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAPACITANCE_SCALE) PF" text]} {
    error "no capacitance unit in $nominal"
}
set scaled $results/${to}_slow.spef
set channel [open $scaled w]
puts -nonewline $channel $text
close $channel
read_spef $scaled

set limit [clock_slew_limit]
set core_pins [core_clock_pins]
set aim [expr {[mean_arrival $core_pins] - $::env(MACRO_CLOCK_LEAD)}]
set cells [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {[ord::get_db] findMaster $name}]

# existing cells stay where they are
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# the branches of a clock tree in its root's polarity, each with its driver's arrival
proc tree_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc tree_branches {root} {
    set nets {}
    set pending [list $root 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $cell]} {
                continue
            }
            set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
            set polarity [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}]
            lappend pending [$output getNet] $polarity
            if {!$polarity} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}
proc branch_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [arrival_of $iterm]
        }
    }
    return ""
}

global_route -start_incremental
set changed {}
foreach buffer [$block getInsts] {
    if {![string match macro_clock_*_buffer [$buffer getName]]} {
        continue
    }
    set pin [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set start [$buffer getMaster]
    set best $start
    set best_error [expr {abs([arrival_of $pin] - $aim)}]
    set before $best_error
    foreach cell $cells {
        $buffer swapMaster $cell
        set error [expr {abs([arrival_of $pin] - $aim)}]
        if {$error < $best_error && max([slew_of $pin], [slew_of [$buffer findITerm A]]) <= $limit} {
            set best $cell
            set best_error $error
        }
    }
    $buffer swapMaster $best
    set input [$buffer findITerm A]
    if {$moves && $best_error > 0.08} {
        # No cell brings the lead near the aim on the present branch, so the feed also tries every cell on
        # the eight branches of its tree within 800 um whose arrival, between the feed's fastest and its
        # slowest cell, comes nearest the aim, the nearer of two alike first (0.02 ns per 200 um). Ranked
        # by the present cell's delay alone, the branches that arrive early and that a delay cell would
        # serve were passed over. Branches that drive eight loads, and other memories' feeds, are left out.
        set offsets {}
        foreach name {sg13g2_buf_16 sg13g2_dlygate4sd3_1} {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            lappend offsets [expr {[arrival_of $pin] - [arrival_of $input]}]
        }
        $buffer swapMaster $best
        lassign $offsets fastest slowest
        set old_branch [$input getNet]
        set box [$pin getBBox]
        set choices {}
        foreach branch [tree_branches [tree_root $old_branch]] {
            set arrival [branch_arrival $branch]
            if {$arrival eq "" || [string match macro_clock_* [$branch getName]]} {
                continue
            }
            set loads 0
            set near ""
            foreach iterm [$branch getITerms] {
                if {![$iterm isInputSignal] || $iterm eq $input} {
                    continue
                }
                incr loads
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                if {$distance < [ord::microns_to_dbu 800] && ($near eq "" || $distance < [lindex $near 0])} {
                    set near [list $distance $x $y]
                }
            }
            if {$near eq "" || $loads >= 8} {
                continue
            }
            lassign $near distance x y
            set early [expr {$arrival + $fastest}]
            set late [expr {$arrival + $slowest}]
            set gap [expr {$aim < $early ? $early - $aim : ($aim > $late ? $aim - $late : 0.0)}]
            lappend choices [list [expr {$gap + 0.0001 * [ord::dbu_to_microns $distance]}] $branch $x $y]
        }
        set place [list {*}[$buffer getLocation]]
        set best_place [list $old_branch {*}$place]
        $buffer setPlacementStatus PLACED
        foreach choice [lrange [lsort -real -index 0 $choices] 0 7] {
            lassign $choice gap branch x y
            $input disconnect
            $input connect $branch
            $buffer setLocation $x $y
            foreach cell $cells {
                $buffer swapMaster $cell
                set error [expr {abs([arrival_of $pin] - $aim)}]
                if {$error < $best_error && max([slew_of $pin], [slew_of $input]) <= $limit} {
                    set best_error $error
                    set best_place [list $branch $x $y]
                    set best $cell
                }
            }
        }
        lassign $best_place branch x y
        $input disconnect
        $input connect $branch
        $buffer setLocation $x $y
        $buffer swapMaster $best
        if {$branch ne $old_branch} {
            foreach net [list $old_branch $branch] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            set start ""
        } else {
            $buffer setPlacementStatus LOCKED
        }
    }
    puts [format "memory clock feed %s: %s, %.3f ns from the aim, %.3f before" [$buffer getName] [$best getName] \
        $best_error $before]
    if {$best ne $start} {
        $buffer setPlacementStatus PLACED
        lappend changed $buffer
    }
}

# A driver over its capacitance limit at this corner, in the functional or the shift constraints, takes
# the next size of its cell. In shift mode one inverter of a scan path's repair tree drove 306 fF on its
# routed wire at the slow corner, against 300.
set shift_sdc [string map {_func.sdc _shift.sdc} $::env(SDC_FILE)]
foreach sdc [list $::env(SDC_FILE) $shift_sdc] {
    read_sdc $sdc
    utl::teeStringBegin
    report_check_types -max_capacitance -violators
    set violations [utl::teeStringEnd]
    foreach line [split $violations \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL" || [lsearch -exact $changed $inst] >= 0} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem size]
                && [set larger [[ord::get_db] findMaster $stem[expr {$size * 2}]]] ne "NULL"} {
            $inst swapMaster $larger
            $inst setPlacementStatus PLACED
            lappend changed $inst
            puts "capacitance: $name $master to [$larger getName] in [file tail $sdc]"
        }
    }
}
read_sdc $::env(SDC_FILE)
detailed_placement
foreach buffer $changed {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "lead ECO: [llength $changed] feeds changed or cells resized"
global_route -end_incremental
check_placement
global_connect

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $results/reports/${to}_drc.rpt -verbose 1

utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/${to}_drc.rpt
check_wiring -verbose
set messages [utl::teeStringEnd]
regexp {Number of violations = (\d+)} $messages -> violations
regexp {check_wiring: (\d+) faults} $messages -> faults
set loops [regexp -all -line {^Loop } $messages]
set faults [expr {$faults - $loops}]
set antennas [check_antennas -report_file $results/reports/${to}_antennas.rpt]
puts "lead ECO: $violations route violations, $faults wiring faults, $antennas antenna violations"

write_db $results/$to.odb

if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "the lead ECO left $violations route violations, $faults wiring faults and $antennas antenna violations"
}
