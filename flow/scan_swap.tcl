source [file dirname [info script]]/common.tcl

load_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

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
    if {![dict exists $scan_twins $master_name]} {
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
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan cells"

# Synthesis ties the test enable of the clock gates that it infers. Each such gate takes the scan
# enable, so that shift opens it. Gates written in the RTL have it already.
set opened 0
foreach gate [clock_gates $block] {
    set test_enable [$gate findITerm SCE]
    set net [$test_enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        if {$net ne "NULL"} {
            $test_enable disconnect
        }
        $test_enable connect $enable_net
        incr opened
    }
}
puts "scan: [llength [clock_gates $block]] clock gates, $opened of them given the scan enable"

write_db $results/2_scan.odb
