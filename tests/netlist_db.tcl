source [file join [file dirname [info script]] .. flow common.tcl]

read_verilog $results/synth.v
link_design $::env(TOP)
write_db $results/6_place.odb
