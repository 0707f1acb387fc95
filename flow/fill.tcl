source [file dirname [info script]]/common.tcl

read_db $results/$::env(ROUTED).odb

# Decap cells break the kit's rule M1.b, so the rows get plain fillers alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $results/11_fill.odb
