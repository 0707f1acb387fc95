set out $::env(OUT)
set volts $::env(SUPPLY_VOLTS)
file mkdir $out

foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC_FILE) {*}$::env(LIBS) {*}$::env(MACRO_LEFS)] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Cell power comes from the timer's default activities. A hardened block has no power in its view,
# so it gets the total of its own session.
if {$::env(BLOCK) ne ""} {
    set stream [open $::env(BLOCK_POWER)]
    set block_watts [lindex [split [string trim [read $stream]] \t] end]
    close $stream
    set_pdnsim_inst_power -inst $::env(BLOCK) -power $block_watts
    puts "power of $::env(BLOCK): $block_watts W"
}
report_power -digits 6 > $out/power.rpt
report_power -format json > $out/power.json
set stream [open $out/power.json]
set power [read $stream]
close $stream
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $power -> total]} {
    error "no total in $out/power.json"
}
set stream [open $out/power.tsv w]
puts $stream "total_w\t$total"
close $stream

# supplies, each fed at its own pins
set sources {}
foreach name $::env(SUPPLY_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name"
    }
    set_pdnsim_net_voltage -net $name -voltage [expr {[$net getSigType] eq "GROUND" ? 0 : $volts}]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend sources [list $name [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
            }
        }
    }
}
set stream [open $out/sources.tsv w]
puts $stream "net\tlayer\tx0\ty0\tx1\ty1"
foreach source $sources {
    puts $stream [join $source \t]
}
puts $stream "end\t[llength $sources]"
close $stream

foreach name $::env(SUPPLY_NETS) {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -error_file $out/$name.errors.txt
}
