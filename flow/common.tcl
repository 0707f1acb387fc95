set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
file mkdir $results/reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# open the database of an earlier stage with its constraints and wire values
proc load_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

