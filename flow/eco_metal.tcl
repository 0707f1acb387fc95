source [file dirname [info script]]/common.tcl

set started [clock milliseconds]
proc lap {step} {
    set now [clock milliseconds]
    puts [format "metal ECO: %s, %.1f s" $step [expr {($now - $::started) / 1000.0}]]
    set ::started $now
}

load_stage 10_eco_shift 1
set db [ord::get_db]
set block [ord::get_db_block]
set work $results/eco_metal
file mkdir $work
write_def $results/10_eco_shift.def
lap "base loaded"

# change description
set change $::env(ECO_CHANGE)
set channel [open $change]
set lines [split [read $channel] \n]
close $channel
set arity {register 2 cell 3 connect 4}
set registers {}
set roles [dict create]
set connections {}
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {llength $line}]} {
        error "$change line $number is not a Tcl list: $line"
    }
    set keyword [lindex $line 0]
    if {![dict exists $arity $keyword] || [llength $line] != [dict get $arity $keyword]} {
        error "$change line $number is none of register NAME, cell ROLE MASTER, connect INST PIN {INST PIN}: $line"
    }
    switch $keyword {
        register {
            lappend registers [lindex $line 1]
        }
        cell {
            lassign $line - role master_name
            if {[dict exists $roles $role]} {
                error "$change line $number: role $role is given twice"
            }
            dict set roles $role $master_name
        }
        connect {
            lassign $line - name pin source
            if {[llength $source] != 2} {
                error "$change line $number: the source is not {INST PIN}: $source"
            }
            lappend connections [list $name $pin {*}$source]
        }
    }
}
if {[llength $connections] == 0} {
    error "$change connects nothing"
}

# The flat netlist keeps the hierarchy in names as escaped slashes, and the change may write them plain.
proc base_instance {name} {
    foreach candidate [list $name [string map {/ \\/} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "$name is neither a role of the change nor an instance of the database"
}

proc check_terminal {name pin direction} {
    if {[dict exists $::roles $name]} {
        set master [$::db findMaster [dict get $::roles $name]]
    } else {
        set master [[base_instance $name] getMaster]
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "$name ([$master getName]) has no pin $pin"
    }
    set type [$mterm getIoType]
    if {[$mterm getSigType] in {POWER GROUND} || $type ne $direction} {
        error "$name/$pin is a [string tolower [$mterm getSigType]] [string tolower $type] pin, not a signal [string tolower $direction]"
    }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every name and pin is checked before anything changes
set register_names {}
foreach name $registers {
    set inst [base_instance $name]
    if {![[$inst getMaster] isSequential]} {
        error "register $name is a [[$inst getMaster] getName], which holds no state"
    }
    lappend register_names "[$inst getName] ([[$inst getMaster] getName])"
}
dict for {role master_name} $roles {
    if {[$db findMaster $master_name] eq "NULL"} {
        error "role $role: no master $master_name in the libraries"
    }
    if {[$block findInst $role] ne "NULL"} {
        error "role $role is also the name of an instance"
    }
}
set targets {}
set drivers {}
set points {}
foreach connection $connections {
    lassign $connection name pin source source_pin
    check_terminal $name $pin INPUT
    check_terminal $source $source_pin OUTPUT
    if {[list $name $pin] in $targets} {
        error "$name/$pin is connected twice"
    }
    lappend targets [list $name $pin]
    if {[dict exists $roles $source]} {
        lappend drivers $source
    } else {
        set iterm [[base_instance $source] findITerm $source_pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            error "$source/$source_pin drives no signal net"
        }
        lappend points [center [$iterm getBBox]]
    }
    if {![dict exists $roles $name]} {
        set iterm [[base_instance $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isSpecial]} {
            error "$name/$pin is on the supply net [[$iterm getNet] getName]"
        }
        lappend points [center [$iterm getBBox]]
    }
}
dict for {role master_name} $roles {
    if {$role ni $drivers} {
        error "role $role drives nothing"
    }
    if {[$block findNet eco_$role] ne "NULL"} {
        error "the net eco_$role of role $role exists already"
    }
}
if {[llength $points] == 0} {
    error "$change connects no pin of the database"
}
set center_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set center_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

# spare groups, each on its tie net spare_REGION_N_tie, with the cells spare_REGION_N_CELL
set tie_nets [dict create]
foreach net [$block getNets] {
    if {[regexp {^(spare_.+)_tie$} [$net getName] -> group]} {
        dict set tie_nets $group $net
    }
}
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set short [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
    if {[string match spare_*_$short $name]} {
        set group [string range $name 0 end-[expr {[string length $short] + 1}]]
        if {[dict exists $tie_nets $group]} {
            dict lappend members $group $name
        }
    }
}
if {[dict size $members] == 0} {
    error "the database has no spare groups"
}

# A spare is free while its output is open and every input is on its group's tie.
proc free {inst tie} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {([$mterm getIoType] eq "OUTPUT" && $net ne "NULL") || ([$mterm getIoType] eq "INPUT" && $net ne $tie)} {
            return 0
        }
    }
    return 1
}

# groups by distance from the change's pins, along x plus along y
set ranked {}
dict for {group names} $members {
    set places [lmap name $names {center [[$block findInst $name] getBBox]}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    lappend ranked [list $group [expr {abs($x - $center_x) + abs($y - $center_y)}]]
}
set ranked [lsort -real -index 1 [lsort -index 0 $ranked]]

proc free_cells {group master_name taken} {
    set found {}
    foreach name [lsort [dict get $::members $group]] {
        set inst [$::block findInst $name]
        if {[[$inst getMaster] getName] eq $master_name && $inst ni $taken && [free $inst [dict get $::tie_nets $group]]} {
            lappend found $inst
        }
    }
    return $found
}

# spare choice: the nearest group that has every cell, else the nearest free cell for each role
set chosen [dict create]
foreach entry $ranked {
    set group [lindex $entry 0]
    set picks [dict create]
    set complete 1
    dict for {role master_name} $roles {
        set cells [free_cells $group $master_name [dict values $picks]]
        if {[llength $cells] == 0} {
            set complete 0
            break
        }
        dict set picks $role [lindex $cells 0]
    }
    if {$complete} {
        set chosen $picks
        puts "metal ECO: every cell from $group"
        break
    }
}
if {[dict size $chosen] == 0} {
    puts "metal ECO: no group has every cell, so each role takes the nearest free one"
    dict for {role master_name} $roles {
        foreach entry $ranked {
            set cells [free_cells [lindex $entry 0] $master_name [dict values $chosen]]
            if {[llength $cells] > 0} {
                dict set chosen $role [lindex $cells 0]
                break
            }
        }
        if {![dict exists $chosen $role]} {
            error "role $role: no free spare $master_name is left"
        }
    }
}
set group_of [dict create]
set distance_of [dict create]
dict for {group names} $members {
    foreach name $names {
        dict set group_of $name $group
    }
}
foreach entry $ranked {
    dict set distance_of {*}$entry
}
lap "spares chosen"

# Spares, ties and tie nets are dont_touch, and the database refuses to connect their pins, so the flags are
# lifted for each move and set back after it.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] $net]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    set flags [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
}

proc instance_of {name} {
    if {[dict exists $::chosen $name]} {
        return [dict get $::chosen $name]
    }
    return [base_instance $name]
}

# netlist edit
set eco_nets {}
set reasons [dict create]
proc touch {net reason} {
    if {$net ni $::eco_nets} {
        lappend ::eco_nets $net
    }
    dict lappend ::reasons [$net getName] $reason
}
foreach connection $connections {
    lassign $connection name pin source source_pin
    set driver [[instance_of $source] findITerm $source_pin]
    if {[dict exists $roles $source] && [$driver getNet] eq "NULL"} {
        set net [odb::dbNet_create $block eco_$source]
        move_pin $driver $net
        touch $net new
    }
    set net [$driver getNet]
    set iterm [[instance_of $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
        error "$name/$pin is already on [$net getName]"
    }
    move_pin $iterm $net
    touch $net "gains $name/$pin"
    if {$old ne "NULL"} {
        touch $old "loses $name/$pin"
    }
}

# nets without loads are removed, their driver kept
set removed {}
set kept {}
foreach net $eco_nets {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr loads
        }
    }
    if {$loads == 0} {
        lappend removed [$net getName]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set eco_nets $kept
foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $work/patched.def
set channel [open $work/nets.txt w]
foreach net $eco_nets {
    puts $channel [$net getName]
}
close $channel
set channel [open $results/reports/eco_metal_nets.txt w]
foreach name [concat [lmap net $eco_nets {$net getName}] $removed] {
    puts $channel $name
}
close $channel
lap "netlist changed, [llength $eco_nets] nets to route"

# The router moves the wires of other nets to make way, whatever their wire type or dont_touch flag, so the
# ECO nets are routed in a session of their own in which every other net is held as special wiring, and
# their wires are copied back here.
set ::env(ECO_DEF) $work/patched.def
set ::env(ECO_NETS) $work/nets.txt
set ::env(ECO_WIRES) $work/wires.txt
file delete $work/wires.txt
set session_log $results/logs/eco_metal_route.log
file mkdir $results/logs
if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash -exit -log $session_log \
        [file dirname [info script]]/eco_metal_route.tcl > /dev/null 2>@ stderr} message]} {
    error "the routing session of the ECO nets failed ($message), see $session_log"
}
lap "ECO nets routed"

# wires of the routed session, rebuilt op by op
set tech [$db getTech]
set channel [open $work/wires.txt]
set records [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $records end 0] ne "end" || [lindex $records end 1] != [llength $eco_nets]} {
    error "$work/wires.txt is cut short"
}
set routed_length [dict create]
set encoder ""
foreach record [lrange $records 0 end-1] {
    set values [lrange $record 1 end]
    switch [lindex $record 0] {
        net {
            if {$encoder ne ""} {
                $encoder end
            }
            lassign $values name length
            set net [$block findNet $name]
            if {$net eq "NULL" || $net ni $eco_nets} {
                error "$work/wires.txt has a wire for $name, which is no ECO net"
            }
            dict set routed_length $name $length
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            set ids [dict create]
        }
        path {
            $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
        }
        junction {
            $encoder newPath [dict get $ids [lindex $values 0]] [lindex $values 1]
        }
        point {
            lassign $values id x y
            dict set ids $id [$encoder addPoint $x $y {*}[lrange $values 3 end]]
        }
        techvia {
            dict set ids [lindex $values 0] [$encoder addTechVia [$tech findVia [lindex $values 1]]]
        }
        via {
            set via [$block findVia [lindex $values 1]]
            if {$via eq "NULL"} {
                error "the routed session used the via [lindex $values 1], which the database lacks"
            }
            dict set ids [lindex $values 0] [$encoder addVia $via]
        }
        rect {
            $encoder addRect {*}$values
        }
        iterm {
            $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]]
        }
        bterm {
            $encoder addBTerm [$block findBTerm [lindex $values 0]]
        }
        default {
            error "$work/wires.txt: unknown record $record"
        }
    }
}
if {$encoder ne ""} {
    $encoder end
}
foreach net $eco_nets {
    set name [$net getName]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {![dict exists $routed_length $name] || [dict get $routed_length $name] != $length} {
        error "the wire of $name came back with $length dbu, not as routed"
    }
}
lap "wires copied"

# checks of the changed layout
utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/eco_metal_drc.rpt
set messages [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
    error "the route check printed no violation count"
}
set antennas [dict create]
foreach net $eco_nets {
    dict set antennas [$net getName] [check_antennas -net [$net getName]]
}
set antenna_total [tcl::mathop::+ {*}[dict values $antennas]]
lap "checked"

write_db $results/10_metal.odb
write_def $results/10_metal.def

# timing through the change, on extracted wires at the slow corner
extract_routed
set slacks [dict create]
foreach net $eco_nets {
    set pin [sta::db_to_sta_pin [lindex [$net getITerms] 0]]
    dict set slacks [$net getName] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
lap "timed"

# report
proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}
set report [open $results/reports/eco_metal.txt w]
puts $report "change $change"
foreach name $register_names {
    puts $report "register $name"
}
puts $report "pins of the change centred at [microns $center_x] [microns $center_y] um"
puts $report ""
puts $report "role\tinstance\tmaster\tgroup\tx (um)\ty (um)\tgroup distance (um)"
dict for {role inst} $chosen {
    set group [dict get $group_of [$inst getName]]
    lassign [$inst getLocation] x y
    puts $report [join [list $role [$inst getName] [[$inst getMaster] getName] $group [microns $x] [microns $y] \
        [microns [dict get $distance_of $group]]] \t]
}
puts $report ""
puts $report "net\twire (um)\tsetup slack (ns)\thold slack (ns)\tchange"
foreach net $eco_nets {
    set name [$net getName]
    set wire [$net getWire]
    lassign [dict get $slacks $name] setup hold
    puts $report [join [list $name [microns [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]] \
        [format %.3f $setup] [format %.3f $hold] [join [dict get $reasons $name] ", "]] \t]
}
foreach name $removed {
    puts $report "$name\tremoved\t\t\t[join [dict get $reasons $name] ", "]"
}
puts $report ""
puts $report "nets rerouted [llength $eco_nets], removed [llength $removed]"
puts $report "router violations $violations"
puts $report "antenna violations on the ECO nets $antenna_total"
close $report
puts "metal ECO: [dict size $chosen] spares, [llength $eco_nets] nets rerouted, $violations route violations,\
    $antenna_total antenna violations on them"

if {$violations > 0 || $antenna_total > 0} {
    error "the metal ECO left $violations route violations and $antenna_total antenna violations on its nets"
}
