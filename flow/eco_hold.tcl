source [file dirname [info script]]/common.tcl

# hold, and at the slow corner setup, as an ECO on the routed chip
# The flow repairs hold at the slow corner only, and a few memory inputs and scan hops came out a few
# picoseconds short at the fast corner with minimum wires, which this extraction does not model. This
# session has one corner's views loaded, repairs on the extracted wires up to a margin that covers the
# wires' spread, and routes only the nets that it cut. At the slow corner it reads the wires with the
# capacitance that sign-off gives that corner, and also repairs setup: after routing, the slow corner's
# wires left one adder path 0.2 ns short and three input ports of the sample and host domains 0.1 ns
# short of hold, whose trees had grown on their routed wires.
load_stage $::env(ECO_FROM) 1
set block [ord::get_db_block]
extract_routed

# the extracted wires with their capacitance scaled, as sign-off reads a corner
# The extraction is written once, so that every corner's copy is scaled from the same wires.
proc read_scaled_spef {scale tag} {
    set nominal $::results/$::env(ECO_TO)_nominal.spef
    if {![info exists ::nominal_written]} {
        write_spef $nominal
        set ::nominal_written 1
    }
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "no capacitance unit in $nominal"
    }
    set scaled $::results/$::env(ECO_TO)_$tag.spef
    set channel [open $scaled w]
    puts -nonewline $channel $text
    close $channel
    read_spef $scaled
}
set setup_repair [expr {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""}]
if {$setup_repair} {
    read_scaled_spef $::env(CAPACITANCE_SCALE) slow
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
}
report_worst_slack -min -digits 3
report_tns -min -digits 3

# existing cells stay where they are
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# At the fast corner the session reads the wires with that corner's capacitance too. On nominal wires,
# a shift-mode hop from a core register into an RHCP pointer synchronizer met hold by 0.061 ns here and
# missed it by 0.010 ns at sign-off, where the two clock trees' wires are 12% lighter.
if {!$setup_repair && [info exists ::env(HOLD_CAPACITANCE_SCALE)]} {
    read_scaled_spef $::env(HOLD_CAPACITANCE_SCALE) fast
    report_worst_slack -min -digits 3
}

global_route -start_incremental
if {$setup_repair} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR)

# capacitance on the slow corner's wires
# Hold buffers add loads, and in shift mode one repair buffer of a scan path came to 303 fF at the slow
# corner, against 300. The kit's limits are the same at every corner, so the session reads its wires
# with the slow corner's capacitance and gives each driver over its limit the next size.
if {!$setup_repair} {
    read_scaled_spef $::env(CAPACITANCE_SCALE) slow
}
utl::teeStringBegin
report_check_types -max_capacitance -violators
set violations [utl::teeStringEnd]
set resized {}
foreach line [split $violations \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL" || [lsearch -exact $resized $inst] >= 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem size]
            && [set larger [[ord::get_db] findMaster $stem[expr {$size * 2}]]] ne "NULL"} {
        $inst swapMaster $larger
        $inst setPlacementStatus PLACED
        lappend resized $inst
        puts "capacitance: $name $master to [$larger getName]"
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lsearch -exact $resized $inst] < 0
            && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO, $::env(ECO_TO): $added cells added or resized"
global_route -end_incremental
check_placement
global_connect

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $results/reports/$::env(ECO_TO)_drc.rpt -verbose 1

utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/$::env(ECO_TO)_drc.rpt
check_wiring -verbose
set messages [utl::teeStringEnd]
regexp {Number of violations = (\d+)} $messages -> violations
regexp {check_wiring: (\d+) faults} $messages -> faults
set loops [regexp -all -line {^Loop } $messages]
set faults [expr {$faults - $loops}]
set antennas [check_antennas -report_file $results/reports/$::env(ECO_TO)_antennas.rpt]
puts "ECO, $::env(ECO_TO): $violations route violations, $faults wiring faults, $antennas antenna violations"

# Extraction drops the router's patches, so the database is written first.
write_db $results/$::env(ECO_TO).odb

extract_routed
report_worst_slack -min -digits 3
report_tns -min -digits 3

if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "the ECO left $violations route violations, $faults wiring faults and $antennas antenna violations"
}
