source [file dirname [info script]]/common.tcl

read_db $results/11_fill.odb

# The view is made without the driving cells of the constraints, which would be counted into every arc,
# and without derates, which the top applies to the block as to any cell. It carries the tree's
# insertion delay on the routed wires of its corner, which the top's tree allows for.
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $results/final_$::env(CORNER).spef

set top $::env(TOP)
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $results/${top}_$::env(CORNER).lib
