source [file dirname [info script]]/common.tcl

load_stage 3_pdn

# a first placement, only to order the scan chains by location
global_placement -density $::env(PLACE_DENSITY) -skip_io

write_db $results/4_gpl.odb
