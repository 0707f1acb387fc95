source [file dirname [info script]]/common.tcl

load_stage 4_gpl
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 3

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a port or an instance pin, as the flow's settings name it
proc scan_terminal {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        return $bterm
    }
    return [$::block findITerm $name]
}

proc net_of_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# move a sink off its present net, and drop a tie cell that is left without loads
proc rewire_sink {terminal net} {
    set old [$terminal getNet]
    if {$old ne "NULL"} {
        $terminal disconnect
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                }
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    $terminal connect $net
}

# Cells are taken in strips across the given axis, the direction turning in every strip, so that each link
# of the chain is short.
proc serpentine {insts axis strip} {
    set along [expr {$axis eq "x" ? 1 : 0}]
    set across [expr {1 - $along}]
    set keyed {}
    foreach inst $insts {
        set place [location $inst]
        set band [expr {int(floor([lindex $place $across] / $strip))}]
        set position [lindex $place $along]
        if {$band % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list $band $position $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# The first stage of a synchronizer feeds only its second stage: in a chain the second stage follows
# it straight, and no segment of a chain ends on a first stage.
proc pair_synchronizers {flops} {
    set ordered {}
    set placed {}
    foreach flop $flops {
        if {[dict exists $placed $flop]} {
            continue
        }
        lappend ordered $flop
        dict set placed $flop 1
        if {![string match */stage1* [$flop getName]]} {
            continue
        }
        set link [[$flop findITerm Q] getNet]
        foreach next $flops {
            if {![dict exists $placed $next] && [string match */stage2* [$next getName]]
                    && [[$next findITerm D] getNet] eq $link} {
                lappend ordered $next
                dict set placed $next 1
                break
            }
        }
    }
    return $ordered
}
proc close_chain {flops} {
    set flops [pair_synchronizers $flops]
    set last [expr {[llength $flops] - 1}]
    set index $last
    while {$index > 0 && [string match */stage1* [[lindex $flops $index] getName]]} {
        incr index -1
    }
    if {$index < $last} {
        set closing [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $closing
    }
    return $flops
}

proc link_flops {source flops} {
    set net $source
    foreach flop $flops {
        rewire_sink [$flop findITerm SCD] $net
        set net [net_of_output [$flop findITerm Q]]
    }
    return $net
}

# negative-level latch on the launching clock, which holds the shifted bit for half a cycle
proc lockup_latch {name data clock location} {
    set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $::block ${name}_tie]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    foreach cell [list $latch $tie] {
        $cell setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
        $cell setPlacementStatus PLACED
    }
    return [net_of_output [$latch findITerm Q]]
}

# scan flops, and the hardened block that each chain passes once
set flops {}
set partition NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
        lappend flops $inst
    } elseif {[$master isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
        set partition $inst
    }
}

# Chains take columns of flops. Where a chain also passes the block, the block's own chain lengths are
# counted in, so that the full chains come out equal.
set partition_lengths [lrepeat $chain_count 0]
if {$partition ne "NULL"} {
    set lengths_file [open $::env(PARTITION_CHAINS)]
    gets $lengths_file
    while {[gets $lengths_file line] >= 0} {
        lset partition_lengths [lindex $line 0] [lindex $line 1]
    }
    close $lengths_file
}
set total [expr {[llength $flops] + [tcl::mathop::+ {*}$partition_lengths]}]
set counts {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set count [expr {$chain < $chain_count - 1 ? $share - [lindex $partition_lengths $chain] : [llength $flops] - $taken}]
    lappend counts $count
    incr taken $count
}
set columns {}
set by_x [lmap item [lsort -real -index 0 [lmap flop $flops {list [lindex [location $flop] 0] $flop}]] {lindex $item 1}]
set first 0
foreach count $counts {
    lappend columns [lrange $by_x $first [expr {$first + $count - 1}]]
    incr first $count
}

# Each chain keeps the flops of one clock domain together and puts a lockup latch where it passes from
# one domain to the next. The other domains are entered from the core clock's domain and left back into
# it, since the constraints bound only crossings to and from the core clock: a scan link between two of
# the asynchronous domains would be timed as if they were one clock.
proc domain_of {flop} {
    set clocks [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] clocks]
    return [join [lsort [lmap clock $clocks {get_name $clock}]] +]
}
proc clock_net {flop} {
    return [[$flop findITerm CLK] getNet]
}
proc link_segments {chain tail segments} {
    global lockups last_flop chain_order
    set previous ""
    foreach segment $segments {
        lassign $segment domain flops
        if {[llength $flops] == 0} {
            continue
        }
        if {$previous ne "" && $domain ne $previous} {
            set tail [lockup_latch scan_lockup_${chain}_$lockups $tail [clock_net $last_flop] [location $last_flop]]
            incr lockups
        }
        set flops [close_chain $flops]
        set tail [link_flops $tail $flops]
        lappend chain_order {*}$flops
        set last_flop [lindex $flops end]
        set previous $domain
    }
    return $tail
}
proc slices {items count} {
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $items [expr {$index * [llength $items] / $count}] [expr {($index + 1) * [llength $items] / $count - 1}]]
    }
    return $result
}

set report [open $results/reports/scan_chains.txt w]
puts $report "chain length flops lockups first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set lockups 0
    set chain_order {}

    set domains {}
    foreach flop [lindex $columns $chain] {
        dict lappend domains [domain_of $flop] $flop
    }
    set main clk_core
    if {![dict exists $domains $main]} {
        set main [lindex [dict keys $domains] 0]
    }
    set others [lsort [lmap domain [dict keys $domains] {expr {$domain eq $main ? [continue] : $domain}}]]
    set flops [dict get $domains $main]

    # Where the level holds the block, the RTL already feeds the block's chain from the scan input, so the
    # top's registers follow the block's scan output, from the block's side of the column down.
    if {$partition eq "NULL"} {
        set scan_in [scan_terminal [format $::env(SCAN_IN) $chain]]
        set tail [expr {[$scan_in getObjectType] eq "dbBTerm" ? [$scan_in getNet] : [net_of_output $scan_in]}]
        set leading [serpentine $flops x 20.0]
    } else {
        set leading [lreverse [serpentine $flops y 40.0]]
        set pin_out [$partition findITerm scan_out\[$chain\]]
        set block_clock [[$partition findITerm clk] getNet]
        set tail [lockup_latch scan_lockup_out$chain [net_of_output $pin_out] $block_clock [location [lindex $leading 0]]]
        incr lockups
    }

    set segments {}
    foreach piece [slices $leading [expr {[llength $others] + 1}]] domain [concat $others [list {}]] {
        lappend segments [list $main $piece]
        if {$domain ne ""} {
            lappend segments [list $domain [serpentine [dict get $domains $domain] y 40.0]]
        }
    }
    set tail [link_segments $chain $tail $segments]
    rewire_sink [scan_terminal [format $::env(SCAN_OUT) $chain]] $tail

    set length [expr {[llength $chain_order] + [lindex $partition_lengths $chain]}]
    puts $report "$chain $length [llength $chain_order] $lockups [[lindex $chain_order 0] getName] [[lindex $chain_order end] getName]"
}
close $report

write_db $results/5_stitch.odb
