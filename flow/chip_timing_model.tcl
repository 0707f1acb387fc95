source [file dirname [info script]]/common.tcl

read_db $results/11_fill.odb

# As for corr's views: no driving cells, which would be counted into every arc, and no derates, which
# the next level applies to the model as to any cell. The pads' delays and the tree's insertion delay
# are timed on the corner's own parasitics.
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $::env(SPEF)

write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(OUTPUT)
