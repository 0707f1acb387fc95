set out $::env(OUT)
set block $::env(BLOCK)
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

proc printed {command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        error $message
    }
    return $text
}

proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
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

# capacitance unit of each parasitics file
# The corner files differ from the nominal one only in this unit, so it tells which corner was read.
set parasitics {}
foreach {instance file} [list top $::env(TOP_SPEF) $block $::env(BLOCK_SPEF)] {
    set unit "none"
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
            set unit [switch -- [string toupper $name] {
                PF {expr {$value * 1.0}}
                FF {expr {$value * 0.001}}
                default {string cat $value $name}
            }]
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
    }
    close $stream
    lappend parasitics [list $instance $file $unit]
}
write_table parasitics.tsv {instance file picofarads} $parasitics

# both levels linked flat, corr as its netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# one scene a mode, each with the corner's parasitics of both levels
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] {get_name $library}]
set periods {}
foreach {mode sdc} $::env(MODES) {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    define_scene $mode -mode $mode -liberty $libraries
    read_spef -corner $mode $::env(TOP_SPEF)
    read_spef -corner $mode -path $block $::env(BLOCK_SPEF)
    foreach clock [all_clocks] {
        lappend periods [list $mode [get_name $clock] [get_property $clock period]]
    }
}
write_table clocks.tsv {mode clock period} $periods

# Port nets and drivers without cell inputs to drive (unloaded, or only pad and bond pad pins) carry
# no wire in either file. Any other driver without parasitics would be timed as if its wire were free.
set drivers {}
foreach {mode sdc} $::env(MODES) {
    set_scene $mode
    set annotation [printed {report_parasitic_annotation -report_unannotated}]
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
set block_inputs {}
set block_outputs {}
foreach pin [get_pins $block/*] {
    switch [get_property $pin direction] {
        input {lappend block_inputs $pin}
        output {lappend block_outputs $pin}
    }
}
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

        # paths into, out of and through corr
        # The direction of a path is told by where it starts and ends, so each search is wide enough
        # that the paths of another direction through the same pins cannot crowd out its own.
        foreach {direction through} [list into [list -through $block_inputs] \
                                          out [list -through $block_outputs] \
                                          through [list -through $block_inputs -through $block_outputs]] {
            set rows {}
            foreach end [find_timing_paths -scenes $mode -path_delay $delay {*}$through \
                             -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
                set start [get_full_name [get_property $end startpoint]]
                set stop [get_full_name [get_property $end endpoint]]
                set inside [list [string match $block/* $start] [string match $block/* $stop]]
                set found [dict get {{0 1} into {1 0} out {0 0} through {1 1} within} $inside]
                if {$found eq $direction} {
                    lappend rows [list $mode $side $direction [get_property $end slack] $start $stop]
                }
            }
            lappend crossings {*}[lrange [lsort -real -index 3 $rows] 0 9]
        }
        report_checks -scenes $mode -path_delay $delay -through [concat $block_inputs $block_outputs] \
            -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
            > $out/crossing_${mode}_$side.rpt
        puts "$mode $side: worst $worst, total $total over $failing of $endpoints endpoints"
    }
}
write_table slack.tsv {mode side wns tns failing endpoints} $slacks
write_table crossing.tsv {mode side direction slack startpoint endpoint} $crossings

# registers behind each test clock mux
# The netlist is followed from the mux output through buffers and inverters to the register clock
# pins, so that no mode's case analysis hides a domain.
set behind [dict create]
set muxes {}
foreach cell [get_cells -hierarchical *] {
    set mux [get_full_name $cell]
    if {![string match $::env(CLOCK_MUXES) $mux]} {
        continue
    }
    set count 0
    set queue [get_pins -of_objects $cell -filter "direction == output"]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[get_property $load is_hierarchical]} {
                error "the tree behind $mux enters $name, which this search does not follow"
            }
            if {[get_property $load is_register_clock]} {
                dict set behind $name $mux
                incr count
                continue
            }
            set instance [get_cells -of_objects $load]
            set registers [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
            if {[llength $registers] == 0} {
                lappend queue {*}[get_pins -of_objects $instance -filter "direction == output"]
            }
        }
    }
    lappend muxes [list $mux [get_property $cell ref_name] $count]
}
write_table muxes.tsv {mux cell registers} $muxes

# clock arrival at every register and memory clock pin, mode by mode
# Pin properties take the extremes over all scenes, so each scene's arrivals are read from its own
# report. Registers on port paths are those that a path from a data input reaches or that launch a
# path to an output.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        set level sram
    } elseif {[string match $block/* $name]} {
        set level corr
    } else {
        set level top
    }
    set mux [expr {[dict exists $behind $name] ? [dict get $behind $name] : "none"}]
    lappend registers [list $pin $name $level $cell $mux]
}
set arrivals {}
set late_at [dict create]
foreach {mode sdc} $::env(MODES) {
    set_scene $mode
    set on_ports [dict create]
    foreach end [find_timing_paths -scenes $mode -from [all_inputs -no_clocks] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {![get_property $pin is_port]} {
            dict set on_ports [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach end [find_timing_paths -scenes $mode -to [all_outputs] -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set pin [get_property $end startpoint]
        if {![get_property $pin is_port]} {
            dict set on_ports [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach register $registers {
        lassign $register pin name level cell mux
        set clocks [clock_names $pin]
        if {[llength $clocks] == 0} {
            continue
        }
        set port [dict exists $on_ports [get_full_name [get_cells -of_objects $pin]]]
        set report [printed {report_arrival -scene $mode -digits 4 $pin}]
        foreach clock $clocks {
            set late none
            set early none
            foreach line [split $report \n] {
                if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> edge_clock rise_early rise_late \
                        fall_early fall_late] && $edge_clock eq $clock} {
                    foreach {low high} [list $rise_early $rise_late $fall_early $fall_late] {
                        if {[string is double -strict $high]} {
                            set late [expr {$late eq "none" ? $high : max($late, $high)}]
                            set early [expr {$early eq "none" ? $low : min($early, $low)}]
                        }
                    }
                }
            }
            lappend arrivals [list $name $level $cell $mux $port $mode $clock $late $early]
            dict set late_at [list $mode $name $clock] $late
        }
    }
    puts "clock arrivals: [llength $registers] register and memory clock pins in mode $mode"
}
write_table arrivals.tsv {pin level cell mux port mode clock late early} $arrivals

# clock gates and the registers behind each, mode by mode
# Gates are the cells that their Liberty marks as clock gates. Each is followed from its output through
# buffers and inverters to the register clock pins, as for the muxes. The subtree's latency is the mean
# arrival at those registers less the arrival at the gate's clock input.
set gates {}
set gate_kinds [dict create]
foreach cell [get_cells -hierarchical *] {
    set kind [get_property $cell ref_name]
    if {![dict exists $gate_kinds $kind]} {
        set library_cell [get_lib_cells -quiet $kind]
        dict set gate_kinds $kind [expr {[llength $library_cell] > 0 && [get_property [lindex $library_cell 0] is_clock_gate]}]
    }
    if {![dict get $gate_kinds $kind]} {
        continue
    }
    set sinks {}
    set queue [get_pins -of_objects $cell -filter "direction == output"]
    while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[get_property $load is_hierarchical]} {
                error "the tree behind [get_full_name $cell] enters [get_full_name $load], which this search does not follow"
            }
            if {[get_property $load is_register_clock]} {
                lappend sinks [get_full_name $load]
                continue
            }
            set instance [get_cells -of_objects $load]
            if {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]] == 0} {
                lappend queue {*}[get_pins -of_objects $instance -filter "direction == output"]
            }
        }
    }
    set input [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
    lappend gates [list [get_full_name $cell] [get_property $cell ref_name] $input $sinks]
}
set gate_rows {}
foreach {mode sdc} $::env(MODES) {
    set_scene $mode
    foreach gate $gates {
        lassign $gate name cell input sinks
        if {[llength $input] != 1} {
            lappend gate_rows [list $name $cell $mode none [llength $sinks] none none none none]
            continue
        }
        set clocks [clock_names $input]
        if {[llength $clocks] == 0} {
            lappend gate_rows [list $name $cell $mode none [llength $sinks] none none none none]
            continue
        }
        set report [printed {report_arrival -scene $mode -digits 4 $input}]
        foreach clock $clocks {
            set arrival none
            foreach line [split $report \n] {
                if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> edge_clock rise_early rise_late] && $edge_clock eq $clock
                        && [string is double -strict $rise_late]} {
                    set arrival $rise_late
                }
            }
            set lates {}
            foreach sink $sinks {
                if {[dict exists $late_at [list $mode $sink $clock]]} {
                    set late [dict get $late_at [list $mode $sink $clock]]
                    if {$late ne "none"} {
                        lappend lates $late
                    }
                }
            }
            if {[llength $lates] == 0} {
                lappend gate_rows [list $name $cell $mode $clock [llength $sinks] $arrival none none none]
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
            lappend gate_rows [list $name $cell $mode $clock [llength $lates] $arrival $mean \
                [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
        }
    }
}
write_table gates.tsv {gate cell mode clock registers input mean least most} $gate_rows
puts "clock gates: [llength $gates]"

# slew on every pin of the clock networks, mode by mode
# corr's own clock pins are hierarchical and have no slew of their own. Each gets the worst slew of
# the cell pins on its net inside corr.
set slews {}
set leaf_pins [lmap pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set pin
}]
foreach {mode sdc} $::env(MODES) {
    set_scene $mode
    set worst [dict create]
    foreach pin $leaf_pins {
        set clocks [clock_names $pin]
        if {[llength $clocks] == 0} {
            continue
        }
        set name [get_full_name $pin]
        set report [printed {report_slews -scenes $mode -digits 4 $pin}]
        if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)\s*$} $report -> rise_low rise_high fall_low fall_high]} {
            error "cannot read the slew at $name: $report"
        }
        set slew [expr {max($rise_high, $fall_high)}]
        dict set worst $name [list $slew $clocks]
        set kind [expr {[get_property $pin is_clock] ? "sink" : "tree"}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        lappend slews [list $name $kind $cell $mode $slew [join $clocks ,]]
    }
    foreach pin [get_pins $block/*] {
        set slew none
        set clocks {}
        foreach inner [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
            set inner_name [get_full_name $inner]
            if {[dict exists $worst $inner_name]} {
                lassign [dict get $worst $inner_name] inner_slew inner_clocks
                set slew [expr {$slew eq "none" ? $inner_slew : max($slew, $inner_slew)}]
                set clocks [lsort -unique [concat $clocks $inner_clocks]]
            }
        }
        if {[llength $clocks] > 0} {
            lappend slews [list [get_full_name $pin] block [get_property [get_cells $block] ref_name] $mode $slew \
                [join $clocks ,]]
        }
    }
}
write_table slews.tsv {pin kind cell mode slew clocks} $slews
foreach {mode sdc} $::env(MODES) {
    set stream [open $out/slew_limits.rpt a]
    puts $stream "mode $mode"
    close $stream
    report_check_types -scenes $mode -max_slew -violators >> $out/slew_limits.rpt
}
puts "clock network: [llength $slews] pins over the modes"
