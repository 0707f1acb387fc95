source [file dirname [info script]]/common.tcl

load_stage 5_spares
set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# buffers at the ports of a block, and one tie cell for each tied pin
if {$::env(PORT_BUFFERS)} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# SRAM ties
# The unused inputs of an SRAM lie side by side on one edge, so up to eight of them in a row share one
# tie, within the kit's fanout limit. Their nets are dont_touch, or later repair would split them again.
proc macro_edge {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    return [list [lindex {south north west east} $side] [expr {$side < 2 ? $x : $y}]]
}
set shared_ties 0
set removed_ties 0
set memories [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $memories {
    set tied [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} {
            continue
        }
        set tie [[lindex $drivers 0] getInst]
        set tie_master [[$tie getMaster] getName]
        if {![string match sg13g2_tie* $tie_master]} {
            continue
        }
        lassign [macro_edge $iterm] side position
        dict lappend tied "$tie_master $side" [list $position $iterm $tie]
    }
    dict for {key pins} $tied {
        set pins [lsort -real -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set kept [lindex $group 0 2]
            set kept_net [[lindex $group 0 1] getNet]
            foreach pin [lrange $group 1 end] {
                lassign $pin position iterm tie
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $kept_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr removed_ties
            }
            $kept_net setDoNotTouch 1
            incr shared_ties
        }
    }
}
puts "SRAM ties: $shared_ties ties shared by their inputs, $removed_ties removed"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan enable tree
# The timing-driven placement buffers scan_en itself and takes out the buffers of any earlier tree.
# Every net of the enable network that still drives more than eight pins, the kit's fanout limit,
# gets a tree here, each buffer driving pins that lie together.
proc split_by_location {iterms limit} {
    set count [llength $iterms]
    if {$count <= $limit} {
        return [list $iterms]
    }
    set keyed [lmap iterm $iterms {concat [location [$iterm getInst]] [list $iterm]}]
    set xs [lmap item $keyed {lindex $item 0}]
    set ys [lmap item $keyed {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap item [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $keyed] {lindex $item 2}]
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_by_location [lrange $sorted $cut end] $limit]]
}
proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set enable_source [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_source eq "NULL"} {
    set enable_source [$block findITerm $::env(SCAN_ENABLE)]
}
set nets [list [$enable_source getNet]]
set added 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [loads_of $net]
    while {[llength $loads] > 8} {
        set inputs {}
        foreach group [split_by_location $loads 8] {
            set xs [lmap iterm $group {lindex [location [$iterm getInst]] 0}]
            set ys [lmap iterm $group {lindex [location [$iterm getInst]] 1}]
            set center [list [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}] \
                             [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $group {sta::db_to_sta_pin $iterm}] \
                            -location $center -buffer_name scan_enable_$added -net_name scan_enable_$added]
            lappend inputs [[sta::sta_to_db_inst $buffer] findITerm A]
            incr added
        }
        set loads $inputs
    }
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
puts "scan enable tree: $added buffers added to the placer's"

# Legalizing moves cells enough to undo part of the repair, so the paths are repaired on the legal
# placement and legalized again.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# supplies of the cells added since the grid: scan enable buffers, lockup latches, tie and repair cells
global_connect

write_db $results/6_place.odb
write_def $results/place.def
