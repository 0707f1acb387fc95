set top $::env(TOP)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# libraries
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# pads, clock gates and scan cells are placed by hand or by the scan step
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# part defines, such as DPSD_LANES=4, one -define each
set defines {}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(SOURCES)
# the constraints source the sign-off command's SDC procedures for port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Pads stay even where nothing reads them yet, as on the scan ports, whose chains the layout stitches.
if {[llength [get_lib_cells -quiet sg13g2_IOPad*]] > 0} {
    set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*} *]
}

synthesize -effort high -stages $results/stages
report_results
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
write_netlist $results/synth.v
