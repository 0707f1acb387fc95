set out $::env(OUT)
set block $::env(BLOCK)
set clock_name $::env(CLOCK)
file mkdir $out

proc write_table {name header rows} {
    set stream [open $::out/$name w]
    puts $stream [join $header \t]
    foreach row $rows {
        puts $stream [join $row \t]
    }
    puts $stream "end\t[llength $rows]"
    close $stream
}

# inputs
set inputs {}
foreach file [list {*}$::env(LIBS) {*}$::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK_SPEF) {*}[dict values $::env(MODES)]] {
    if {![file exists $file]} {
        error "$file is missing"
    }
    lappend inputs [list $file [file size $file] [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S]]
}
write_table inputs.tsv {file bytes modified} $inputs

# both levels linked flat, corr as its netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# one scene a mode, each with both parasitics files
# Pin properties take the extremes over every scene, so the clock arrivals are read while the first
# mode has the only scene.
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] {get_name $library}]
set measured 0
foreach {mode sdc} $::env(MODES) {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    define_scene $mode -mode $mode -liberty $libraries
    read_spef -corner $mode $::env(TOP_SPEF)
    read_spef -corner $mode -path $block $::env(BLOCK_SPEF)
    if {$measured} {
        continue
    }

    # clock arrival at the registers and memories of both levels
    # The selection also holds registers of the domains behind the test clock muxes, whatever the case
    # analysis, so each pin keeps the clocks that reach it and the arrival is read as theirs.
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $cell]} {
            set level sram
        } elseif {[string match $block/* $name]} {
            set level corr
        } else {
            set level top
        }
        set clocks [join [lsort [lmap item [get_property $pin clocks] {get_name $item}]] ,]
        lappend arrivals [list $name $level $cell $clocks [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
    write_table arrivals.tsv [list pin level cell clocks late_rise early_rise] $arrivals
    puts "clock arrivals: [llength $arrivals] pins on $clock_name in mode $mode"
    set measured 1
}

# Port nets and drivers without cell inputs to drive (unloaded, or only pad and bond pad pins) carry
# no wire in either file. Any other driver without parasitics would be timed as if its wire were free.
set drivers {}
foreach {mode sdc} $::env(MODES) {
    set_scene $mode
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[llength [get_ports -quiet $name]] > 0} {
            lappend drivers [list $mode $name port 0]
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend drivers [list $mode $name port_net $loads]
        } elseif {$loads == 0} {
            lappend drivers [list $mode $name unloaded 0]
        } else {
            lappend drivers [list $mode $name missing $loads]
        }
    }
}
write_table annotation.tsv {mode driver kind loads} $drivers

# setup and hold, every endpoint of each mode
set block_pins [get_pins $block/*]
set slacks {}
set crossings {}
foreach {mode sdc} $::env(MODES) {
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -scenes $mode -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
        set endpoints [llength $ends]
        set worst ""
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend slacks [list $mode $side $worst $total $failing $endpoints]
        report_checks -scenes $mode -path_delay $delay -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/paths_${mode}_$side.rpt

        # paths through corr's pins, either way
        set ends [find_timing_paths -scenes $mode -path_delay $delay -through $block_pins \
            -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        set rows {}
        foreach end $ends {
            lappend rows [list $mode $side [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        lappend crossings {*}[lrange [lsort -real -index 2 $rows] 0 9]
        report_checks -scenes $mode -path_delay $delay -through $block_pins -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/crossing_${mode}_$side.rpt
        puts "$mode $side: worst $worst, total $total over $failing of $endpoints endpoints"
    }
}
write_table slack.tsv {mode side wns tns failing endpoints} $slacks
write_table crossing.tsv {mode side slack startpoint endpoint} $crossings

# slew on every pin of the clock networks, the worst over the modes
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set kind [expr {[get_property $pin is_clock] ? "sink" : "tree"}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set names [join [lsort -unique [lmap item $clocks {get_name $item}]] ,]
    lappend slews [list [get_full_name $pin] $kind $cell [get_property $pin slew_max] $names]
}
write_table slews.tsv {pin kind cell slew clocks} $slews
report_check_types -max_slew -violators > $out/slew_limits.rpt
puts "clock network: [llength $slews] pins"
