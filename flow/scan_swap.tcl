source [file dirname [info script]]/common.tcl

load_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# scan twins of the kit's flip-flops
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan enable net, from a port or from the pad that receives it
set enable_source $::env(SCAN_ENABLE)
if {[llength [get_ports -quiet $enable_source]] > 0} {
    set enable_net [[$block findBTerm $enable_source] getNet]
} else {
    set enable_net [[$block findITerm $enable_source] getNet]
}

# The scan twin has two pins more, so each flop is made anew under its own name and wired as before.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan cells"

write_db $results/2_scan.odb
