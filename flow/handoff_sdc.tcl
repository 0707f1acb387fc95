source [file dirname [info script]]/common.tcl

# one mode's constraints, with every sourced file and variable resolved, for the hand-off
load_stage 11_fill 1
write_sdc -digits 4 $::env(OUTPUT)
