source [file dirname [info script]]/common.tcl

load_stage 9_pins 1

# The router stops at the time limit with its violations left, so a route that does not converge ends
# the stage with a count instead of running on.
set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $results/reports/route_drc.rpt -verbose 1

# antenna repair on the routed wires
# The global route's estimate misses some long nets, so the routed ones are checked, and the router
# joins the diodes that repair adds, for at most five rounds.
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
    repair_antennas
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $results/reports/route_drc.rpt -verbose 1
    incr rounds
}
puts "antenna rounds: $rounds"

# Rings of wire are left as they are, since they join nothing new.
utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/route_drc.rpt
check_wiring -verbose
set messages [utl::teeStringEnd]
regexp {Number of violations = (\d+)} $messages -> violations
regexp {check_wiring: (\d+) faults} $messages -> faults
set loops [regexp -all -line {^Loop } $messages]
set faults [expr {$faults - $loops}]
puts "route violations: $violations, wiring faults: $faults, rings: $loops"

# antennas
set antennas [check_antennas -report_file $results/reports/route_antennas.rpt]
puts "antenna violations: $antennas"

# Extraction drops the router's patches, so the database is written first.
write_db $results/10_route.odb

# timing on extracted wires
extract_routed
report_stage route

if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "detailed route left $violations violations, $faults wiring faults and $antennas antenna violations"
}
