source [file dirname [info script]]/common.tcl

# hold at the fast corner, as an ECO on the routed chip
# The flow repairs hold at the slow corner only, and a few memory inputs and scan hops came out a few
# picoseconds short at the fast corner with minimum wires, which this extraction does not model. This
# session has the fast corner's views loaded, adds hold buffers on the extracted wires up to a margin
# that covers the minimum wires, and routes only the nets that they cut. It runs once for each mode's
# constraints, the functional mode's first.
load_stage $::env(ECO_FROM) 1
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min -digits 3
report_tns -min -digits 3

# existing cells stay where they are
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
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
puts "hold ECO, $::env(ECO_TO): $added cells added"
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
puts "hold ECO, $::env(ECO_TO): $violations route violations, $faults wiring faults, $antennas antenna violations"

# Extraction drops the router's patches, so the database is written first.
write_db $results/$::env(ECO_TO).odb

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min -digits 3
report_tns -min -digits 3

if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "the hold ECO left $violations route violations, $faults wiring faults and $antennas antenna violations"
}
