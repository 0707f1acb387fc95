source [file dirname [info script]]/common.tcl

load_stage 5_stitch

# buffers at the ports of a block, and one tie cell for each tied pin
if {$::env(PORT_BUFFERS)} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Legalizing moves cells enough to undo part of the repair, so the paths are repaired on the legal
# placement and legalized again.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# supplies of the cells added since the grid: scan enable buffers, lockup latches, tie and repair cells
global_connect

write_db $results/6_place.odb
write_def $results/place.def
