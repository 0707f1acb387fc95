set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set channel [open $::env(ECO_NETS)]
set eco_nets {}
foreach name [split [string trimright [read $channel] \n] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the ECO net $name is not in $::env(ECO_DEF)"
    }
    if {[$net getWire] ne "NULL"} {
        error "the ECO net $name still has its wire"
    }
    lappend eco_nets $net
}
close $channel

# every other net held as special wiring, shape for shape
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $eco_nets} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            } elseif {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal ECO route: $held nets held with $boxes shapes, [llength $eco_nets] nets to route"

set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -verbose

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc [file dirname $::env(ECO_WIRES)]/route_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells} {
    error "the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# the ECO nets' wires, one record a line, for the stage to rebuild
set decoder [odb::dbWireDecoder]
set kinds [dict create]
foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set kinds [set odb::dbWireDecoder_$kind] $kind
}
set channel [open $::env(ECO_WIRES).part w]
foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "the ECO net [$net getName] was left unrouted"
        }
        puts $channel [list net [$net getName] 0]
        continue
    }
    puts $channel [list net [$net getName] [$wire getLength]]
    $decoder begin $wire
    while {[set kind [dict get $kinds [$decoder next]]] ne "END_DECODE"} {
        switch $kind {
            PATH {
                puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            JUNCTION {
                puts $channel [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            }
            POINT {
                puts $channel [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            POINT_EXT {
                puts $channel [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            TECH_VIA {
                puts $channel [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            VIA {
                puts $channel [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            RECT {
                puts $channel [list rect {*}[$decoder getRect]]
            }
            ITERM {
                set iterm [$decoder getITerm]
                puts $channel [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                puts $channel [list bterm [[$decoder getBTerm] getName]]
            }
            default {
                error "the wire of [$net getName] holds a $kind record, which is not copied"
            }
        }
    }
}
puts $channel [list end [llength $eco_nets]]
close $channel
file rename -force $::env(ECO_WIRES).part $::env(ECO_WIRES)
