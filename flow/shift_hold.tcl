source [file dirname [info script]]/common.tcl

# hold in shift mode
# In shift mode every domain runs on clk_core through its test clock mux, so a crossing from the core
# into a sample or host domain becomes a timed path, launched by the core tree and captured behind the
# mux. The flow repairs the functional mode only, so these paths get their hold buffers here, on the
# shift constraints, before the chip is routed again.
load_stage 8_grt 1
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $results/8_shift.odb
