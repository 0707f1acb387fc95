source [file dirname [info script]]/common.tcl

load_stage 6_place
set db [ord::get_db]
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# tree roots
# Each clock port gets its tree on its own net, or on the output of the pad that receives it. The test
# clock muxes stay as placed and each gets a tree of its own behind it, so that no gate of the clock
# network is copied or moved.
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
puts "clock roots: $roots"

# The kit's fanout limit of 8 holds on clock nets too, so clusters take at most eight sinks.
# The builder spends skew on timing unless it is bounded.
clock_tree_synthesis -clk_nets $roots -sink_clustering_size 8 -distance_between_buffers 150 -no_gate_clones \
    -max_skew 0.1

# Port delays count from the tree's mean arrival once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory clocks ahead of the logic
# The SRAMs are sinks of the tree like the registers. Each then gets a buffer beside its clock pins, fed
# from the branch, on its own way from the root or within 250 um, and of the size, that give the
# arrival nearest to the registers' mean less the planned lead. Only branches in the clock's own
# polarity are tried.
proc arrival_of {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $macros] > 0} {
    # The registers of the sample, host and divided domains also count as clk_core registers here, through
    # their test clock muxes, and their later trees would pull the mean down, so only pins that clk_core
    # alone reaches are counted.
    set arrivals {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![[$inst getMaster] isBlock] && $names eq "clk_core"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set aim [expr {$register_arrival - $::env(MACRO_CLOCK_LEAD)}]
    # branches of the tree in the clock's own polarity, with the places of their drivers
    set tree_nets {}
    set pending [list $core_root 0]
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
                lappend tree_nets [$output getNet] {*}[[$iterm getInst] getLocation]
            }
        }
    }
    set reach [ord::microns_to_dbu 250]
    set lead_buffers [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {$db findMaster $name}]
    set index 0
    set feeds {}
    foreach inst $macros {
        set pins [lmap iterm [$inst getITerms] {
            expr {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        set branches {}
        set net [[lindex $pins 0] getNet]
        set inverted 0
        while {1} {
            set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $driver] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[[[lindex $driver 0] getInst] getMaster] getName]]} {
                break
            }
            set driver [lindex $driver 0]
            if {!$inverted} {
                lappend branches $net
            }
            if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set box [[lindex $pins 0] getBBox]
        foreach {branch x y} $tree_nets {
            if {[lsearch -exact $branches $branch] < 0 && abs($x - [$box xMin]) + abs($y - [$box yMin]) < $reach} {
                lappend branches $branch
            }
        }

        set buffer [odb::dbInst_create $block [lindex $lead_buffers 0] macro_clock_buffer_$index]
        set feed [odb::dbNet_create $block macro_clock_$index]
        $feed setSigType CLOCK
        [$buffer findITerm X] connect $feed
        foreach pin $pins {
            $pin disconnect
            $pin connect $feed
        }
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [lindex $branches 0]
        lappend feeds $buffer [lindex $pins 0] $branches
        incr index
    }
    detailed_placement

    # The choice is made twice, so that the second sees the load that the other feeds put on shared
    # branches.
    foreach pass {1 2} {
        foreach {buffer pin branches} $feeds {
            set input [$buffer findITerm A]
            set best ""
            set best_error 1e9
            foreach branch $branches {
                $input disconnect
                $input connect $branch
                foreach size $lead_buffers {
                    $buffer swapMaster $size
                    estimate_parasitics -placement
                    set error [expr {abs([arrival_of $pin] - $aim)}]
                    if {$error < $best_error} {
                        set best [list $branch $size]
                        set best_error $error
                    }
                }
            }
            $input disconnect
            $input connect [lindex $best 0]
            $buffer swapMaster [lindex $best 1]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    foreach inst $macros {
        set pin [lindex [lmap iterm [$inst getITerms] {expr {[string match *CLK [[$iterm getMTerm] getName]] ? $iterm : [continue]}}] 0]
        puts [format "macro clock: %s %.3f ns ahead of the registers' mean of %.3f ns" [plain_name $inst] \
            [expr {$register_arrival - [arrival_of $pin]}] $register_arrival]
    }
}

# repair against the built tree
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement
check_placement
global_connect
report_stage cts

write_db $results/7_cts.odb
