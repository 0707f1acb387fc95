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
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set messages [utl::teeStringEnd]
estimate_parasitics -global_routing
check_placement
global_connect
report_stage grt

write_db $results/8_grt.odb
write_guides $results/route.guide

set overflow ""
foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> overflow
}
if {$overflow eq ""} {
    error "the global route printed no congestion summary"
}
if {$overflow > 0} {
    error "global route left an overflow of $overflow tracks"
}
