set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
file mkdir $results/reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# extraction of the routed wires
# The platform's wire settings give each via a tenth of the technology LEF's resistance, and the
# database keeps that from the stage that read them. Sign-off extracts with the LEF's, so the cuts get
# theirs back first. Timed with a tenth, a clock feed through stacked vias came out 140 ohms light, and
# the fast corner's hold 0.08 ns better than at sign-off.
proc cut_resistances {} {
    set channel [open $::platform/lef/sg13g2_tech.lef]
    set found {}
    set layer ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set cut 0
            }
            TYPE {
                set cut [expr {[lindex $words 1] eq "CUT"}]
            }
            RESISTANCE {
                if {$layer ne "" && $cut && [string is double -strict [lindex $words 1]]} {
                    lappend found $layer [lindex $words 1]
                }
            }
            END {
                set layer ""
            }
        }
    }
    close $channel
    if {[llength $found] == 0} {
        error "no cut layer with a resistance in the technology LEF"
    }
    return $found
}
proc extract_routed {} {
    foreach {layer ohms} [cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# open the database of an earlier stage with its constraints and wire values
# Behind a built tree the constraints count port delays from the tree's mean arrival, and the
# clocks are propagated.
proc load_stage {name {tree_built 0}} {
    read_db $::results/$name.odb
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

# setup, hold and the clock tree of a stage, in its log and a report
proc report_stage {name} {
    set report $::results/reports/${name}_timing.rpt
    report_design_area > $report
    foreach delay {max min} {
        report_worst_slack -$delay -digits 3 >> $report
        report_tns -$delay -digits 3 >> $report
        report_worst_slack -$delay -digits 3
        report_tns -$delay -digits 3
    }
    report_clock_skew -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
}

# scan twins of the kit's flip-flops
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# integrated clock gates, found by their Liberty cells whatever their instance names
proc clock_gates {block} {
    set gates {}
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $kinds $master]} {
            set cell [get_lib_cells -quiet $master]
            dict set kinds $master [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_clock_gate]}]
        }
        if {[dict get $kinds $master]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc area_of {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# flops of a netlist and the area that their scan twins add
proc scan_growth {block} {
    set flops 0
    set growth 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $::scan_twins [$master getName]]} {
            set twin [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
            set growth [expr {$growth + [area_of $twin] - [area_of $master]}]
            incr flops
        }
    }
    return [list $flops $growth]
}

# clock arrivals and transitions
proc arrival_of {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
proc slew_of {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The registers of the sample, host and divided domains also count as clk_core registers through their
# test clock muxes, and their later trees would pull the mean down, so only the clock pins that a clock
# alone reaches count as its own.
proc clock_pins {name} {
    set pins {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![[$inst getMaster] isBlock] && $names eq $name} {
            lappend pins $pin
        }
    }
    return $pins
}
proc core_clock_pins {} {
    return [clock_pins clk_core]
}

# register clock pins behind a clock gate, through the buffers and inverters of its subtree
proc gated_clock_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "clock gate [$gate getName] clocks no register"
    }
    return $pins
}

# the clock gate that a feed drives, through the delay cells in front of it
proc fed_gate {buffer} {
    set inst $buffer
    while 1 {
        set load NULL
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
        if {$load eq "NULL" || [$load findITerm GCLK] ne "NULL"} {
            return $load
        }
        set inst $load
    }
}

# register clock pins of a clock that no gate drives, the aim of the gates' feeds; where a gate drives
# most of a clock's registers, their own mean would aim the feeds at themselves
proc free_clock_pins {name} {
    set gated [dict create]
    foreach gate [clock_gates [ord::get_db_block]] {
        foreach pin [gated_clock_pins $gate] {
            dict set gated [get_full_name $pin] 1
        }
    }
    set pins [lmap pin [clock_pins $name] {expr {[dict exists $gated [get_full_name $pin]] ? [continue] : $pin}}]
    return [expr {[llength $pins] > 0 ? $pins : [clock_pins $name]}]
}

# each clock gate's clock input, its registers and the worst setup slack at its enable, once the tree
# is built: the subtree's latency is the registers' mean less the gate's own arrival
proc report_clock_gates {name} {
    set gates [clock_gates [ord::get_db_block]]
    set report [open $::results/reports/${name}_clock_gates.txt w]
    puts $report "arrivals and slack in ns at the slow corner: the gate's clock input, its registers' least, mean and"
    puts $report "greatest arrival, the subtree's latency, the mean against that of the clock's registers behind no gate,"
    puts $report "and the worst setup slack at the enable"
    puts $report [format "%-62s %5s %7s %7s %7s %7s %7s %8s %7s" gate regs clock first mean last subtree "to mean" enable]
    set latencies {}
    set offsets {}
    set slacks {}
    set means [dict create]
    set order [lsort -index 0 [lmap gate $gates {list [string map {\\ ""} [$gate getName]] $gate}]]
    foreach item $order {
        set gate [lindex $item 1]
        set pins [gated_clock_pins $gate]
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_arrival [free_clock_pins $clock]]
        }
        set input [arrival_of [$gate findITerm CLK]]
        set mean [mean_arrival $pins]
        set slack [get_property [sta::db_to_sta_pin [$gate findITerm GATE]] slack_max]
        lappend latencies [expr {$mean - $input}]
        lappend offsets [expr {$mean - [dict get $means $clock]}]
        lappend slacks $slack
        puts $report [format "%-62s %5d %7.3f %7.3f %7.3f %7.3f %7.3f %+8.3f %7.3f" [lindex $item 0] \
            [llength $pins] $input [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
            [expr {$mean - $input}] [expr {$mean - [dict get $means $clock]}] $slack]
    }
    if {[llength $gates] > 0} {
        set summary [format "%d clock gates: subtree latency %.3f to %.3f ns, registers' means %+.3f to %+.3f ns\
            from their clocks' free registers, worst enable slack %.3f ns" \
            [llength $gates] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$slacks]]
    } else {
        set summary "no clock gates"
    }
    dict for {clock mean} $means {
        puts $report [format "mean arrival of %s registers behind no gate: %.3f ns" $clock $mean]
    }
    puts $report $summary
    close $report
    puts $summary
}

# the clock-path transition limit, from the constraints and the files that they source
proc clock_slew_limit {} {
    set files [list $::env(SDC_FILE)]
    for {set index 0} {$index < [llength $files]} {incr index} {
        set file [lindex $files $index]
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
            return $limit
        }
        foreach {match name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
            lappend files [file join [file dirname $file] $name]
        }
    }
    error "the constraints set no clock-path transition limit"
}
