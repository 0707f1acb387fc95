set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_db $::env(RESULTS)/6_place.odb

# The RTL ties the scan outputs low and the scan step drives them from the chains, so the reference and
# this copy of the netlist both leave them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST)
