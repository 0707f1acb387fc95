source [file dirname [info script]]/common.tcl

# netlist, placement and estimated parasitics of a stage behind the clock tree, so that the layout checks
# can judge it before the detailed route
set stage $::env(STAGE)
load_stage $stage 1
if {[string match 8_* $stage]} {
    read_guides $results/route.guide
    estimate_parasitics -global_routing -spef_file $results/${stage}_estimate.spef
} else {
    estimate_parasitics -placement -spef_file $results/${stage}_estimate.spef
}
write_verilog $results/${stage}_estimate.v
write_def $results/${stage}_estimate.def
