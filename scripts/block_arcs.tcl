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

proc inside {name} {
    string match $::block/* $name
}

# inputs
set inputs {}
foreach file [list {*}$::env(LIBS) {*}$::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK_SPEF) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        error "$file is missing"
    }
    lappend inputs [list $file [file size $file] [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S]]
}
write_table inputs.tsv {file bytes modified} $inputs

# both levels linked flat, the block as its netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# The block's timing views are written without derates, so none is applied here either.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $::env(TOP_SPEF)
read_spef -path $block $::env(BLOCK_SPEF)

# the block's pins, with the load that each output drives outside the block
set pins {}
set inside_loads {}
set block_inputs {}
set block_outputs {}
foreach pin [get_pins $block/*] {
    set name [string range [get_full_name $pin] [string length $block/] end]
    set direction [get_property $pin direction]
    set net [get_nets -of_objects $pin]
    set outside 0.0
    set within 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set port [get_property $load liberty_port]
        if {[get_property $load is_hierarchical] || $port eq ""} {
            continue
        }
        if {[inside [get_full_name $load]]} {
            set within [expr {$within + [get_property $port capacitance]}]
            lappend inside_loads [list $name [get_full_name $load] [get_property $port capacitance]]
        } else {
            set outside [expr {$outside + [get_property $port capacitance]}]
        }
    }
    lappend pins [list $name $direction [get_full_name $net] [get_property $net wire_capacitance] \
        [format %.6f $outside] [format %.6f $within]]
    if {$direction eq "input"} {
        lappend block_inputs $pin
    } elseif {$direction eq "output"} {
        lappend block_outputs $pin
    }
}
write_table pins.tsv {pin direction net wire outside_pins inside_pins} $pins
write_table inside.tsv {pin load capacitance} $inside_loads

# The worst paths through each pin and edge go to one file in the timer's own report format, each
# under a line that names the query. Path objects are not read in the script, because their
# handles stop working after about a thousand paths in one session.
set stream [open $out/paths.txt w]
set queries 0
proc report_query {kind pin edge delay arguments} {
    utl::redirectStringBegin
    report_checks {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -format json -digits 6
    set text [utl::redirectStringEnd]
    puts $::stream [join [list path $kind $pin $edge $delay] \t]
    puts $::stream [string trim $text]
    incr ::queries
}

foreach pin [concat $block_inputs $block_outputs] {
    set name [string range [get_full_name $pin] [string length $block/] end]
    set kind [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    foreach edge {rise fall} {
        foreach delay {max min} {
            report_query $kind $name $edge $delay [list -${edge}_through $pin]
            if {$kind eq "input" && [llength $block_outputs] > 0} {
                report_query through $name $edge $delay [list -${edge}_through $pin -through $block_outputs]
            }
        }
    }
}

# pairs of pins that the block's view joins by a combinational arc
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
    set file [open $::env(PAIRS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line from to
        foreach from_edge {rise fall} {
            foreach to_edge {rise fall} {
                foreach delay {max min} {
                    report_query pair "$from $to" "$from_edge $to_edge" $delay \
                        [list -${from_edge}_through [get_pins $block/$from] -${to_edge}_through [get_pins $block/$to]]
                }
            }
        }
    }
    close $file
}
puts $stream "end\t$queries"
close $stream

# The timer reads an output table at the effective capacitance of the net that the pin drives, not
# at its total, and it treats the block's pin in the same way. Its delay calculation of every arc
# into each output's driver is kept, so that the model can be read at the load that the flat run
# used.
set_cmd_units -capacitance pF
set stream [open $out/loads.txt w]
set reports 0
foreach pin $block_outputs {
    set name [string range [get_full_name $pin] [string length $block/] end]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $block/$name] -filter "direction == output"]
    foreach driver $drivers {
        if {[get_property $driver is_hierarchical]} {
            continue
        }
        foreach from [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            foreach delay {max min} {
                utl::redirectStringBegin
                catch {report_dcalc -from $from -to $driver -$delay -digits 6}
                set text [utl::redirectStringEnd]
                puts $stream [join [list load $name [get_full_name $from] [get_full_name $driver] $delay] \t]
                puts $stream [string trim $text]
                incr reports
            }
        }
    }
}
puts $stream "end\t$reports"
close $stream

# clock tree of the block: least and greatest delay from its clock pin to its registers
set clock_pin [get_pins $block/$::env(BLOCK_CLOCK)]
set tree {}
foreach edge {rise fall} {
    set least ""
    set greatest ""
    foreach register [all_registers -clock_pins] {
        set name [get_full_name $register]
        if {![inside $name]} {
            continue
        }
        set early [expr {[get_property $register arrival_min_$edge] - [get_property $clock_pin arrival_min_$edge]}]
        set late [expr {[get_property $register arrival_max_$edge] - [get_property $clock_pin arrival_max_$edge]}]
        if {$least eq "" || $early < [lindex $least 0]} {
            set least [list $early $name]
        }
        if {$greatest eq "" || $late > [lindex $greatest 0]} {
            set greatest [list $late $name]
        }
    }
    if {$least ne ""} {
        set slew [get_property $clock_pin slew_max_$edge]
        lappend tree [list $edge early [format %.6f [lindex $least 0]] $slew [lindex $least 1]]
        lappend tree [list $edge late [format %.6f [lindex $greatest 0]] $slew [lindex $greatest 1]]
    }
}
write_table tree.tsv {edge side value slew register} $tree
puts "block arcs: $queries path queries, $reports load reports, [llength $pins] pins, [llength $tree] clock tree figures"
