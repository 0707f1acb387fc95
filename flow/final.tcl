source [file dirname [info script]]/common.tcl

load_stage 11_fill 1

# checks of the finished layout
utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/final_drc.rpt
check_wiring -verbose
set messages [utl::teeStringEnd]
regexp {Number of violations = (\d+)} $messages -> violations
regexp {check_wiring: (\d+) faults} $messages -> faults
set loops [regexp -all -line {^Loop } $messages]
set faults [expr {$faults - $loops}]
set antennas [check_antennas -report_file $results/reports/final_antennas.rpt]
check_placement
puts "final: $violations route violations, $faults wiring faults, $loops rings, $antennas antenna violations"

# Extraction drops the router's patches, so the layout is written first.
write_def $results/final.def
write_verilog $results/final.v

extract_routed
write_spef $results/final.spef
report_stage final
set report $results/reports/final_timing.rpt
report_cell_usage >> $report
report_wire_length -summary >> $report

if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "the final layout has $violations route violations, $faults wiring faults and $antennas antenna violations"
}
