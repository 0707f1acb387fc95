source [file dirname [info script]]/common.tcl

load_stage 2_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top reaches the band from TopMetal1 onto the Metal5 pins. Metal4 carries only a few straps, so that
# the top keeps nearly all its Metal4 tracks to cross the band.
define_pdn_grid -name band -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid band -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid band -layer Metal4 -width 2.2 -spacing 4.0 -pitch 100.8 -offset 20.0
add_pdn_stripe -grid band -layer Metal5 -width 4.0 -spacing 6.0 -pitch 30.24 -offset 6.0 -extend_to_boundary
add_pdn_connect -grid band -layers {Metal1 Metal4}
add_pdn_connect -grid band -layers {Metal4 Metal5}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/3_pdn.odb
