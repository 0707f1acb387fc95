source [file dirname [info script]]/common.tcl

load_stage $::env(PLACED)
set db [ord::get_db]
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# tree roots
# Each clock port gets its tree on its own net, or on the output of the pad that receives it. The test
# clock muxes and the clock gates stay as placed and each gets a tree of its own behind it, so that the
# builder copies or moves no gate of the clock network. The gate stage has made the copies that the
# clock gates need.
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set net [[[$iterm getInst] findITerm p2c] getNet]
            }
        }
        lappend roots [$net getName]
        if {[get_name $clock] eq "clk_core"} {
            set core_root $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match *_mux/u_cell [plain_name $inst]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
        $inst setDoNotTouch 1
        set net [[$inst findITerm X] getNet]
        if {[lsearch -exact $roots [$net getName]] < 0} {
            lappend roots [$net getName]
        }
    }
}
set gates [clock_gates $block]
foreach gate $gates {
    lappend roots [[[$gate findITerm GCLK] getNet] getName]
}
puts "clock roots: [llength $roots], [llength $gates] of them behind clock gates"

# The kit's fanout limit of 8 holds on clock nets too, so clusters take at most eight sinks.
# The builder spends skew on timing unless it is bounded. The leaves aim at the level's own slew, since
# the builder would otherwise aim at the looser clock-path limit itself.
# With clock gates, each gate's tree is built as shallow as its registers allow, and the core tree
# takes no account of the latency behind the gates, since each gate's own feed sets its arrival below.
# Left to balance them, the builder gave a gate of 190 registers a tree 20 cells deep, and the core
# tree 2,279 buffers for 2,600 sinks, which drew 12.7 mW on the workload.
# The builder picks its own spacing of tree cells. Bounded at 150 um, it kept the bound on revision 3.0's
# final placements, and the core tree came out 38 levels deep at 18 channels and 48 at 24 (781 and 991
# cells, 3.0 and 3.9 ns of latency), where unbounded it is 8 levels deep (428 and 459 cells, 1.4 and
# 1.3 ns).
set balance [expr {[llength $gates] > 0 ? {-no_tree_balance -no_insertion_delay} : ""}]
clock_tree_synthesis -clk_nets $roots -sink_clustering_size 8 -no_gate_clones \
    -max_skew 0.1 -max_slew $::env(CLOCK_LEAF_SLEW) {*}$balance

# a buffer after the driver of a root net, which may be a dont_touch mux
proc buffer_root {net args} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set kept [expr {$driver ne "" && [$driver isDoNotTouch]}]
    if {$kept} {
        $driver setDoNotTouch 0
    }
    insert_buffer -net [get_nets [$net getName]] {*}$args
    if {$kept} {
        $driver setDoNotTouch 1
    }
}

# The builder may leave a clock of ten sinks or fewer without a buffer, and sign-off wants a built tree
# on every clock, so a bare root net gets one.
foreach name $roots {
    set net [$block findNet $name]
    set cells [lmap iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        expr {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master] ? 1 : [continue]}
    }]
    if {[llength $cells] == 0 && [llength [$net getITerms]] > 1} {
        buffer_root $net -buffer_cell sg13g2_buf_4 -buffer_name clock_bare -net_name clock_bare
        puts "clock roots: $name had no tree and gets a buffer"
    }
}

# Port delays count from the tree's mean arrival once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# feeds from the core tree
# An SRAM clock or a test clock mux input is taken off its leaf and given a buffer of its own, fed from
# the branch, and of the cell, that bring the arrival that counts for it nearest to an aim. Only branches
# in the clock's own polarity are tried, and delay cells let a branch higher up serve where its plain
# buffers come too early. The buffer stands where its branch passes nearest the pin, so that the branch
# gains no more than one input and the long wire, if any, is the buffer's own. A long wire hung on a
# branch would slow the whole subtree below it.

# branches of a tree in its root's polarity
proc branches_of {root} {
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
set tree_nets [branches_of $core_root]

# branches within reach, each with the place of its cell nearest the pin
proc candidate_branches {pin reach {nets ""}} {
    set box [$pin getBBox]
    set reach [ord::microns_to_dbu $reach]
    set branches {}
    if {$nets eq ""} {
        set nets $::tree_nets
    }
    foreach branch $nets {
        set nearest ""
        foreach iterm [$branch getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$distance < $reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
                set nearest [list $distance $x $y]
            }
        }
        if {$nearest ne ""} {
            lappend branches [list $branch {*}[lrange $nearest 1 2]]
        }
    }
    return $branches
}

proc add_feed {name pins {master sg13g2_buf_8}} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
    set feed [odb::dbNet_create $::block $name]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    set branch [[lindex $pins 0] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $feed
    }
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    return $buffer
}

proc tap_branch {buffer branch x y} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $branch
    $buffer setLocation $x $y
}

# Branches are ranked by their driver's arrival plus the delay that the feed now adds, and the twelve
# nearest the aim are tried, first with the strongest buffer, which a long wire may need. Every cell is
# then tried on those that came within 0.15 ns of the best, since neighbouring cells differ by less than
# that. A choice that leaves the feed's pin or the branch above the clock-path transition limit is
# refused.
set feed_cells [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {$db findMaster $name}]
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [arrival_of $iterm]
        }
    }
    return ""
}
proc feed_error {buffer target measure aim} {
    estimate_parasitics -placement
    if {max([slew_of $target], [slew_of [$buffer findITerm A]]) > $::clock_slew_limit} {
        return 1e9
    }
    return [expr {abs([{*}$measure] - $aim)}]
}
# A branch that already drives eight loads, the kit's fanout limit, takes no feed.
proc choose_feed {buffer target branches measure aim} {
    set input [$buffer findITerm A]
    set trial [$::db findMaster sg13g2_buf_16]
    $buffer swapMaster $trial
    estimate_parasitics -placement
    set offset [expr {[{*}$measure] - [arrival_of $input]}]
    set likely {}
    foreach item $branches {
        set loads [lmap iterm [[lindex $item 0] getITerms] {
            expr {[$iterm isInputSignal] && $iterm ne $input ? $iterm : [continue]}
        }]
        if {[llength $loads] >= 8} {
            continue
        }
        set arrival [driver_arrival [lindex $item 0]]
        if {$arrival ne ""} {
            lappend likely [list [expr {abs($arrival + $offset - $aim)}] $item]
        }
    }
    set errors {}
    foreach candidate [lrange [lsort -real -index 0 $likely] 0 11] {
        set item [lindex $candidate 1]
        tap_branch $buffer {*}$item
        lappend errors [list [feed_error $buffer $target $measure $aim] $item]
    }
    set errors [lsort -real -index 0 $errors]
    set closest [lindex $errors 0 0]
    set best [list [lindex $errors 0 1] $trial]
    set best_error $closest
    foreach entry $errors {
        lassign $entry error item
        if {$error > $closest + 0.15} {
            break
        }
        tap_branch $buffer {*}$item
        foreach cell $::feed_cells {
            $buffer swapMaster $cell
            set error [feed_error $buffer $target $measure $aim]
            if {$error < $best_error} {
                set best [list $item $cell]
                set best_error $error
            }
        }
    }
    tap_branch $buffer {*}[lindex $best 0]
    $buffer swapMaster [lindex $best 1]
    return $best_error
}


# A second search for a feed that the first left more than `limit` from its aim. The feed's delay on
# its present branch, with the strongest buffer and with the slowest delay cell, bounds the arrival
# that each other branch can give. The twelve branches whose bounds come nearest the aim, the nearer
# of two alike first (0.02 ns per 200 um), are tried with every cell. Branches that already drive
# eight loads, and feeds of other memories, are left out. The feed keeps its first choice unless this
# one comes nearer.
proc widen_feed {buffer target branches measure aim limit} {
    set input [$buffer findITerm A]
    set start_net [$input getNet]
    set start_place [$buffer getLocation]
    set start_cell [$buffer getMaster]
    set start_error [feed_error $buffer $target $measure $aim]
    if {$start_error <= $limit} {
        return $start_error
    }
    set offsets {}
    foreach name {sg13g2_buf_16 sg13g2_dlygate4sd3_1} {
        $buffer swapMaster [$::db findMaster $name]
        estimate_parasitics -placement
        lappend offsets [expr {[{*}$measure] - [arrival_of $input]}]
    }
    lassign $offsets fastest slowest
    set box [$target getBBox]
    set ranked {}
    foreach item $branches {
        lassign $item net x y
        if {[string match macro_clock_* [$net getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && $iterm ne $input ? $iterm : [continue]}
        }]
        set arrival [driver_arrival $net]
        if {[llength $loads] >= 8 || $arrival eq ""} {
            continue
        }
        set early [expr {$arrival + $fastest}]
        set late [expr {$arrival + $slowest}]
        set gap [expr {$aim < $early ? $early - $aim : ($aim > $late ? $aim - $late : 0.0)}]
        set distance [expr {[ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]}]
        lappend ranked [list [expr {$gap + 0.0001 * $distance}] $item]
    }
    set best [list $start_net {*}$start_place]
    set best_cell $start_cell
    set best_error $start_error
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
        set item [lindex $candidate 1]
        tap_branch $buffer {*}$item
        foreach cell $::feed_cells {
            $buffer swapMaster $cell
            set error [feed_error $buffer $target $measure $aim]
            if {$error < $best_error} {
                set best $item
                set best_cell $cell
                set best_error $error
            }
        }
    }
    tap_branch $buffer {*}$best
    $buffer swapMaster $best_cell
    estimate_parasitics -placement
    puts [format "memory clock feed %s: %.3f ns from the aim after the first choice, %.3f after the second" \
        [$buffer getName] $start_error $best_error]
    return $best_error
}

set clock_slew_limit [clock_slew_limit]

# clock-path transition
# The builder sizes each tree for its leaves, and a trunk driven by a small cell over a long wire can
# still come out above the limit. Each tree cell whose loads see over 80% of the limit takes the next
# size, for at most four rounds; the rest is left for the router's wires to judge.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 {}
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 {}}
proc enlarge_tree_cells {{kept {}}} {
    global block db sizes clock_slew_limit
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach inst [$block getInsts] {
            set cell [[$inst getMaster] getName]
            set index [lsearch -exact $sizes $cell]
            set output [$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
            if {$index < 0 || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
                    || [dict exists $kept [$inst getName]]} {
                continue
            }
            set worst 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set worst [expr {max($worst, [slew_of $iterm])}]
                }
            }
            set larger [lindex $sizes [expr {$index + 1}]]
            if {$worst > 0.8 * $clock_slew_limit && $larger ne ""} {
                $inst swapMaster [$db findMaster $larger]
                incr resized
            }
        }
        puts "clock-path transition: $resized tree cells enlarged in round [expr {$round + 1}]"
        if {$resized == 0} {
            break
        }
    }
}
enlarge_tree_cells

# A pad, a test clock mux or a clock gate at the root of a tree can't be resized. Where the loads on its
# own net see over 80% of the limit, a strong buffer beside it drives the net instead.
estimate_parasitics -placement
set strengthened 0
foreach name $roots {
    set net [$block findNet $name]
    set driver NULL
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [slew_of $iterm])}]
        }
    }
    if {$driver eq "NULL" || $worst <= 0.8 * $clock_slew_limit} {
        continue
    }
    set box [[$driver getInst] getBBox]
    set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[[[$driver getInst] getMaster] isPad]} {
        set core [$block getCoreArea]
        lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
            ord::dbu_to_microns $value
        }] low_x low_y high_x high_y
        set place [list [expr {min(max([lindex $place 0], $low_x), $high_x)}] \
                        [expr {min(max([lindex $place 1], $low_y), $high_y)}]]
    }
    buffer_root $net -buffer_cell sg13g2_buf_16 -location $place -buffer_name clock_drive_$strengthened \
        -net_name clock_drive_$strengthened
    puts [format "clock-path transition: %s drives %s through a buffer, its loads saw %.3f ns" \
        [plain_name [$driver getInst]] $name $worst]
    incr strengthened
}
detailed_placement
estimate_parasitics -placement
set tree_nets [branches_of $core_root]

# the registers' mean
set core_pins [core_clock_pins]
set register_arrival [mean_arrival $core_pins]

# clock gates
# A gate's registers see the clock later than its clock input by the latency of its subtree. Each
# gate's input is therefore taken off its leaf and fed from the branch of the tree that brings the mean
# arrival at its registers nearest the mean of the registers of their clock that no gate drives: a
# small bank, whose subtree is shallow, from a branch near the leaves, and a wide one from a branch
# nearer the root, or from the root itself where a mux drives it. With over two hundred gates a trial of
# each branch is too slow, so every round times the whole tree once, and each gate then takes the
# branch whose arrival, plus its feed's delay and its subtree's latency as just measured, lands nearest
# the aim, where that gains over 0.02 ns. A gate that gains nothing from another branch steps its feed
# through the delay cells, later or earlier by one.
proc tree_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
if {[llength $gates] > 0} {
    set gate_feeds {}
    set branch_lists [dict create]
    set aims [dict create]
    set index 0
    set offsets {}
    foreach gate $gates {
        set pins [gated_clock_pins $gate]
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        if {![dict exists $aims $clock]} {
            dict set aims $clock [free_clock_pins $clock]
        }
        lappend offsets [expr {[mean_arrival $pins] - [mean_arrival [dict get $aims $clock]]}]
    }
    puts [format "clock gates: %d, their registers' means %+.3f to %+.3f ns from their clocks' free\
        registers as built" \
        [llength $gates] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    # The free registers' mean moves as feeds load the branches, so the aims are taken again in every round.
    set free_pins $aims
    proc take_aims {} {
        dict for {clock pins} $::free_pins {
            dict set ::aims $clock [mean_arrival $pins]
        }
    }
    take_aims
    set gate_pins [dict create]
    set small {}
    foreach gate $gates {
        set input [$gate findITerm CLK]
        set root [tree_root [$input getNet]]
        if {![dict exists $branch_lists [$root getName]]} {
            set nets [branches_of $root]
            set pad 0
            foreach iterm [$root getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
                    set pad 1
                }
            }
            if {!$pad} {
                set nets [linsert $nets 0 $root]
            }
            dict set branch_lists [$root getName] $nets
        }
        set pins [gated_clock_pins $gate]
        dict set gate_pins [$gate getName] $pins
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        lassign [$gate getLocation] x y
        lappend small [list $gate [$root getName] $clock [llength $pins] $x $y]
    }

    # Small gates close together share one feed: the block buffer's entries, 42 a port in a small
    # area, all wanted the few branches that arrive early enough there, and those were full.
    set groups {}
    set grouped [dict create]
    set reach [ord::microns_to_dbu 150]
    foreach item [lsort -integer -index 4 $small] {
        lassign $item gate root clock count x y
        if {[dict exists $grouped [$gate getName]]} {
            continue
        }
        set group [list $gate]
        dict set grouped [$gate getName] 1
        if {$count <= 16} {
            foreach other [lsort -integer -index 4 $small] {
                lassign $other mate mate_root mate_clock mate_count mate_x mate_y
                if {[llength $group] >= 6} {
                    break
                }
                if {[dict exists $grouped [$mate getName]] || $mate_count > 16 || $mate_root ne $root
                        || $mate_clock ne $clock || abs($mate_x - $x) + abs($mate_y - $y) > $reach} {
                    continue
                }
                lappend group $mate
                dict set grouped [$mate getName] 1
            }
        }
        lappend groups [list $group $root $clock]
    }
    foreach item $groups {
        lassign $item group root clock
        set inputs [lmap gate $group {$gate findITerm CLK}]
        set pins [concat {*}[lmap gate $group {dict get $gate_pins [$gate getName]}]]
        set branches [candidate_branches [lindex $inputs 0] 800 [dict get $branch_lists $root]]
        set buffer [add_feed gate_clock_$index $inputs sg13g2_buf_4]
        lappend gate_feeds $buffer $group $pins $clock $branches
        incr index
    }
    puts "clock gates: [llength $gates] fed by [llength $groups] feeds"
    detailed_placement

    # Long feed wires crowd the channels along the SRAM strips, so a branch's distance counts against
    # it at 0.1 ns per 200 um.
    set ::feed_wire_cost 0.0005

    # Once the branches are chosen, each gate's delay is trimmed alone, which moves no branch's load:
    # a gate still early with the slowest feed cell gets delay cells in front of its clock input, and
    # one late loses them again, a size at a time. On the lean core tree the branches late enough for
    # shallow subtrees are mostly full.
    set ::chains [dict create]
    set ::chain_cells [lmap name {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {$db findMaster $name}]
    proc lengthen_feed {gate master} {
        set input [$gate findITerm CLK]
        set net [$input getNet]
        set name gate_delay_[incr ::feed_delays]
        set cell [odb::dbInst_create $::block $master ${name}_cell]
        set output [odb::dbNet_create $::block $name]
        $output setSigType CLOCK
        $input disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        $input connect $output
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        return $cell
    }
    proc shorten_feed {gate cell} {
        set input [$gate findITerm CLK]
        set output [$input getNet]
        set net [[$cell findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        $input connect $net
    }
    set ::feed_delays 0
    proc trim_feeds {rounds} {
        for {set round 1} {$round <= $rounds} {incr round} {
            estimate_parasitics -placement
            take_aims
            set moves 0
            set worst 0
            set gate_clocks {}
            foreach {buffer group group_pins clock branches} $::gate_feeds {
                foreach gate $group {
                    lappend gate_clocks $gate $clock
                }
            }
            foreach {gate clock} $gate_clocks {
                set pins [dict get $::gate_pins [$gate getName]]
                set error [expr {[mean_arrival $pins] - [dict get $::aims $clock]}]
                set worst [expr {max($worst, abs($error))}]
                set name [$gate getName]
                set chain [expr {[dict exists $::chains $name] ? [dict get $::chains $name] : {}}]
                if {$error < -0.1} {
                    if {[llength $chain] > 0 && [set size [lsearch -exact $::chain_cells [[lindex $chain end] getMaster]]] + 1 < 3
                            && $error > -0.3} {
                        [lindex $chain end] swapMaster [lindex $::chain_cells [expr {$size + 1}]]
                    } else {
                        set size [expr {$error < -0.5 ? 2 : ($error < -0.3 ? 1 : 0)}]
                        dict lappend ::chains $name [lengthen_feed $gate [lindex $::chain_cells $size]]
                    }
                    incr moves
                } elseif {$error > 0.1} {
                    if {[llength $chain] > 0} {
                        set last [lindex $chain end]
                        set size [lsearch -exact $::chain_cells [$last getMaster]]
                        if {$size > 0} {
                            $last swapMaster [lindex $::chain_cells [expr {$size - 1}]]
                        } else {
                            shorten_feed $gate $last
                            if {[llength $chain] > 1} {
                                dict set ::chains $name [lrange $chain 0 end-1]
                            } else {
                                dict unset ::chains $name
                            }
                        }
                        incr moves
                    }
                }
            }
            puts [format "clock gates: trim %d, worst %.3f ns from the aim, %d feeds trimmed" $round $worst $moves]
            if {$moves == 0} {
                break
            }
            detailed_placement
        }
    }
    # A feed takes a branch only while the branch drives fewer than eight loads, the kit's fanout limit,
    # and at most two feeds hang on one branch, since many small gates in one place all chose the same
    # branch and slowed it.
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        take_aims
        set moves {}
        set worst 0
        set taken [dict create]
        set loads [dict create]
        foreach {buffer gate pins clock branches} $gate_feeds {
            dict incr taken [[[$buffer findITerm A] getNet] getName]
        }
        foreach {buffer group pins clock branches} $gate_feeds {
            set input [$buffer findITerm A]
            set clock_input [[lindex $group 0] findITerm CLK]
            set mean [mean_arrival $pins]
            set error [expr {$mean - [dict get $aims $clock]}]
            set worst [expr {max($worst, abs($error))}]
            if {abs($error) <= 0.03} {
                continue
            }
            set want [expr {[arrival_of $input] - $error}]
            set box [$clock_input getBBox]
            set best ""
            foreach item $branches {
                lassign $item branch x y
                set arrival [driver_arrival $branch]
                set name [$branch getName]
                if {![dict exists $loads $name]} {
                    dict set loads $name [llength [lmap iterm [$branch getITerms] {
                        expr {[$iterm isInputSignal] ? 1 : [continue]}
                    }]]
                }
                if {$arrival eq "" || ($name ne [[$input getNet] getName] && (([dict exists $taken $name]
                        && [dict get $taken $name] >= 2) || [dict get $loads $name] >= 8))} {
                    continue
                }
                set distance [ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
                set cost [expr {abs($arrival - $want) + $::feed_wire_cost * $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $arrival $item]
                }
            }
            set current [[$input getNet] getName]
            set gain 0
            if {$best ne "" && [[lindex $best 2 0] getName] ne $current} {
                set gain [expr {abs($error) - abs([lindex $best 1] - $want)}]
            }
            if {$gain > 0.02} {
                lappend moves $buffer [lindex $best 2] [$buffer getMaster]
                dict incr taken $current -1
                dict incr taken [[lindex $best 2 0] getName]
                if {[dict exists $loads $current]} {
                    dict incr loads $current -1
                }
                dict incr loads [[lindex $best 2 0] getName]
            }
        }
        puts [format "clock gates: round %d, worst %.3f ns from the aim, %d feeds moved" $round $worst \
            [expr {[llength $moves] / 3}]]
        if {[llength $moves] == 0} {
            break
        }
        foreach {buffer item cell} $moves {
            if {$item ne ""} {
                tap_branch $buffer {*}$item
            }
            $buffer swapMaster $cell
        }
        detailed_placement
    }
    # A gate's feed starts as a 4-fold buffer, and one whose wire comes near the clock-path limit takes
    # the next size, before the delays are trimmed.
    foreach larger {sg13g2_buf_8 sg13g2_buf_16} {
        estimate_parasitics -placement
        foreach {buffer group pins clock branches} $gate_feeds {
            set load [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }] 0]
            if {[slew_of $load] > 0.8 * $clock_slew_limit} {
                $buffer swapMaster [$db findMaster $larger]
            }
        }
    }
    trim_feeds 8

    estimate_parasitics -placement
    set offsets {}
    take_aims
    foreach gate $gates {
        set pins [dict get $gate_pins [$gate getName]]
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        lappend offsets [expr {[mean_arrival $pins] - [dict get $aims $clock]}]
    }
    puts [format "clock gates: %d fed, their registers' means %+.3f to %+.3f ns from their clocks' free registers" \
        [llength $gates] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    set register_arrival [mean_arrival $core_pins]
}

# test clock muxes in shift mode
# In shift mode each domain's registers are clocked by clk_core through the domain's test clock mux and
# the tree behind it, and they must arrive with clk_core's own registers, since the port budgets count
# from one mean. The mux's clk_core input is fed from the core tree so that the mean arrival of the
# registers behind it, with test_mode set, comes nearest to that of clk_core's own registers.
set muxes {}
foreach inst [$block getInsts] {
    if {[string match *_mux/u_cell [plain_name $inst]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
        set clocks [get_property [sta::db_to_sta_pin [$inst findITerm X]] clocks]
        set pins {}
        foreach clock $clocks {
            lappend pins {*}[all_registers -clock $clock -edge_triggered -clock_pins]
        }
        lappend muxes $inst $pins
    }
}
if {[llength $muxes] > 0} {
    # Shift mode as the constraints give it: test_mode set and no divided or forwarded clock, so that the
    # divided domain is clocked by clk_core through its mux. The constraints are read again afterwards.
    set_case_analysis 1 [get_ports test_mode]
    delete_generated_clock [get_clocks {clk_htx clk_div4}]
    # A domain that spreads far has a deep tree behind its mux and may need a branch near the root, so
    # every branch of the core tree is within reach. The pad's own net is left out, whose slew a long
    # feed would raise.
    set index 0
    set mux_feeds {}
    foreach {inst pins} $muxes {
        $inst setDoNotTouch 0
        set input [$inst findITerm A1]
        lappend mux_feeds [add_feed mux_clock_$index [list $input]] $inst $pins \
            [candidate_branches $input 3400]
        incr index
    }
    detailed_placement
    foreach {buffer inst pins branches} $mux_feeds {
        choose_feed $buffer [$inst findITerm A1] $branches [list mean_arrival $pins] $register_arrival
        $inst setDoNotTouch 1
    }
    detailed_placement
    estimate_parasitics -placement
    foreach {buffer inst pins branches} $mux_feeds {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        puts [format "test clock mux: %s registers %d at %.3f to %.3f ns, mean %.3f, in shift mode against clk_core's %.3f ns" \
            [plain_name $inst] [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [mean_arrival $pins] [mean_arrival $core_pins]]
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# memory clocks ahead of the logic
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $macros] > 0} {
    set register_arrival [mean_arrival $core_pins]
    set macro_aim [expr {$register_arrival - $::env(MACRO_CLOCK_LEAD)}]
    set feeds {}
    set index 0
    foreach inst $macros {
        set pins [lmap iterm [$inst getITerms] {
            expr {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        set branches [candidate_branches [lindex $pins 0] 800]
        lappend feeds [add_feed macro_clock_$index $pins] [lindex $pins 0] $branches
        incr index
    }
    detailed_placement

    # The choice is made twice, so that the second sees the load that the other feeds put on shared branches.
    foreach pass {1 2} {
        foreach {buffer pin branches} $feeds {
            choose_feed $buffer $pin $branches [list arrival_of $pin] $macro_aim
        }
    }
    # The choice ranks the branches by the strongest buffer's delay, which passes over a branch that
    # arrives early and that a delay cell would bring to the aim. At 24 channels three feeds ended 0.16 ns
    # from their aims so, on the lean core tree, where every branch near them late enough was full.
    # A feed left more than 0.08 ns from its aim tries again the branches whose arrival, between
    # its fastest and its slowest cell, comes nearest the aim.
    foreach {buffer pin branches} $feeds {
        widen_feed $buffer $pin $branches [list arrival_of $pin] $macro_aim 0.08
    }
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_arrival $core_pins]
    foreach inst $macros {
        set pin [lindex [lmap iterm [$inst getITerms] {expr {[string match *CLK [[$iterm getMTerm] getName]] ? $iterm : [continue]}}] 0]
        puts [format "macro clock: %s %.3f ns ahead of the registers' mean of %.3f ns (%.3f ns before the memory feeds)" \
            [plain_name $inst] [expr {$mean - [arrival_of $pin]}] $mean $register_arrival]
    }
}

# The feeds hang on branches that were sized without them, and a branch can end above the limit once
# routed. Where the level asks for it, the tree cells are sized again under the feeds, and the feed
# cells keep the sizes that they were chosen with.
if {$::env(RESIZE_AFTER_FEEDS)} {
    set feed_names [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(gate|mux|macro)_clock_[0-9]+_buffer$} [$inst getName]]} {
            dict set feed_names [$inst getName] 1
        }
    }
    enlarge_tree_cells $feed_names
    detailed_placement
    estimate_parasitics -placement
}

# the gates again, after the memory and mux feeds have loaded their branches
# Repair keeps off the feeds and their delay cells, which it would take for data path cells.
if {[llength $gates] > 0} {
    trim_feeds 3
    set kept {}
    foreach {buffer group pins clock branches} $gate_feeds {
        lappend kept $buffer
    }
    dict for {name chain} $chains {
        lappend kept {*}$chain
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# repair against the built tree
repair_timing -setup
repair_timing -hold -hold_margin 0.05 {*}$::env(HOLD_REPAIR)
if {[llength $gates] > 0} {
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
}
detailed_placement
estimate_parasitics -placement
check_placement
global_connect
report_stage cts
report_clock_gates cts

write_db $results/7_cts.odb
