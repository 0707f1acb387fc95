source [file dirname [info script]]/common.tcl

load_stage 7_cts 1

# Capacity is kept back on the crowded lower layers, where the detailed router needs room for pin access.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A route with overflow is kept for its reports, and the stage fails at the end.
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the routed wires, and the nets it touched routed again
global_route -start_incremental

# clock gate feeds on the routed wires
# A feed whose wire on the route breaks the clock-path limit takes the strongest buffer. Stepping the
# feeds' cells here to their aims moved some gates' registers 2 ns away, so their choice at the tree
# stands.
set limit [clock_slew_limit]
set steps [lmap name {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1} {[ord::get_db] findMaster $name}]
set gate_feeds {}
set aims [dict create]
foreach buffer [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match gate_clock_*_buffer [$inst getName]] ? $inst : [continue]}
}] {
    set pin [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set pins [gated_clock_pins [fed_gate $buffer]]
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    if {![dict exists $aims $clock]} {
        dict set aims $clock [mean_arrival [free_clock_pins $clock]]
    }
    lappend gate_feeds $buffer $pin $pins $clock
}
for {set round 1} {$round <= 3 && [llength $gate_feeds] > 0} {incr round} {
    estimate_parasitics -global_routing
    set moves {}
    set worst 0
    foreach {buffer pin pins clock} $gate_feeds {
        set error [expr {[mean_arrival $pins] - [dict get $aims $clock]}]
        set worst [expr {max($worst, abs($error))}]
        set index [lsearch -exact $steps [$buffer getMaster]]
        set slow [expr {max([slew_of $pin], [slew_of [$buffer findITerm A]]) > $limit}]
        if {$slow && $index != 0} {
            lappend moves $buffer [lindex $steps 0]
        }
    }
    puts [format "clock gate feeds: round %d, worst %.3f ns from the aim, %d cells changed" $round $worst \
        [expr {[llength $moves] / 2}]]
    foreach {buffer cell} $moves {
        $buffer swapMaster $cell
    }
    if {[llength $moves] == 0} {
        break
    }
}
estimate_parasitics -global_routing

# memory clock leads on the routed wires
# The placement's estimate prices the long wire of an SRAM's feed on average layers, and the route puts
# it higher, so each feed takes again the cell that brings its lead nearest the aim on the global route.
set feeds [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match macro_clock_*_buffer [$inst getName]] ? $inst : [continue]}
}]
if {[llength $feeds] > 0} {
    set limit [clock_slew_limit]
    set aim [expr {[mean_arrival [core_clock_pins]] - $::env(MACRO_CLOCK_LEAD)}]
    set cells [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
        sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {[ord::get_db] findMaster $name}]
    foreach buffer $feeds {
        set pin [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set best [$buffer getMaster]
        set best_error [expr {abs([arrival_of $pin] - $aim)}]
        set start $best_error
        foreach cell $cells {
            $buffer swapMaster $cell
            estimate_parasitics -global_routing
            set error [expr {abs([arrival_of $pin] - $aim)}]
            if {$error < $best_error && max([slew_of $pin], [slew_of [$buffer findITerm A]]) <= $limit} {
                set best $cell
                set best_error $error
            }
        }
        $buffer swapMaster $best
        estimate_parasitics -global_routing
        puts [format "memory clock feed %s: %s, %.3f ns from the aim, %.3f before" [$buffer getName] [$best getName] \
            $best_error $start]
    }
}
repair_timing -setup
if {$::env(RECOVERY_MARGIN) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(RECOVERY_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR)
detailed_placement
global_route -end_incremental
set messages [utl::teeStringEnd]
estimate_parasitics -global_routing
check_placement
global_connect
report_stage grt
report_clock_gates grt

write_db $results/8_grt.odb
write_guides $results/route.guide

set overflow ""
foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> overflow
}
if {$overflow eq ""} {
    error "the global route printed no congestion summary"
}
# The layer adjustments hold back a reserve for pin access. Overflow into that reserve alone, where the
# router reports that every such edge still has free tracks, is left to the detailed router; an edge
# short of tracks stops the stage.
set spare ""
foreach line [split $messages \n] {
    if {[string match "*GRT-9010*" $line]} {
        set spare [string match "*all have free tracks*" $line]
    }
}
if {$overflow > 0 && $spare ne "1"} {
    error "global route left an overflow of $overflow tracks"
}
if {$overflow > 0} {
    puts "global route: $overflow tracks over the reserve of the layer adjustments, every such edge with free tracks"
}
