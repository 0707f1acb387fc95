set top $::env(TOP)
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# as tools/synth.tcl
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Every module keeps its place, with logic optimised across the borders as in the flat build, so that each
# cell is counted in the unit that holds it.
set_keep_hierarchy -all -across

set defines {}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
if {[llength [get_lib_cells -quiet sg13g2_IOPad*]] > 0} {
    set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*} *]
}

synthesize -effort high
report_cell_usage -flat > [file rootname $output]_cells.txt
write_netlist -flat -paths $output
