source [file dirname [info script]]/common.tcl

load_stage 8_shift 1
set block [ord::get_db_block]

# The diodes join the global route of the stage before, so only the nets that they touch are routed
# again. A route from scratch here left single edges over capacity.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

# diodes at the band's edge
# The band's LEF view carries no antenna values, so the top's antenna check sees neither the gates
# behind the band's inputs nor the drivers behind its outputs. Each input pin of the band gets a diode
# just outside the band, beside the pin, and each gate that a band output drives gets one beside it.
# Placed near their targets, the legalizer moves them to free sites nearby.
proc clamp_to_core {x y master} {
    set core $::core
    return [list [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}] \
                 [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]]
}
set band {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]]} {
        lappend band $inst
    }
}
if {[llength $band] != 1} {
    error "expected one band instance, found [llength $band]"
}
set band [lindex $band 0]
set band_box [$band getBBox]
set gap [ord::microns_to_dbu 4.0]
set index 0
set inputs 0
set gates 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode band_antenna_$::index]
    [$inst findITerm A] connect $net
    $inst setLocation {*}[clamp_to_core $x $y $::diode]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr ::index
}
foreach iterm [$band getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$iterm isInputSignal]} {
        # just outside the edge that the pin lies on
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set below [expr {$y - [$band_box yMin]}]
        set above [expr {[$band_box yMax] - $y}]
        set west [expr {$x - [$band_box xMin]}]
        set east [expr {[$band_box xMax] - $x}]
        set nearest [tcl::mathfunc::min $below $above $west $east]
        if {$nearest == $below} {
            set y [expr {[$band_box yMin] - $gap - [$diode getHeight]}]
        } elseif {$nearest == $above} {
            set y [expr {[$band_box yMax] + $gap}]
        } elseif {$nearest == $west} {
            set x [expr {[$band_box xMin] - $gap - [$diode getWidth]}]
        } else {
            set x [expr {[$band_box xMax] + $gap}]
        }
        add_diode $net $x $y
        incr inputs
    } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
            if {[$sink getInst] eq $band || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
                continue
            }
            lassign [[$sink getInst] getLocation] x y
            add_diode $net $x $y
            incr gates
        }
    }
}
puts "band diodes: $inputs at its inputs, $gates at the gates it drives"

set_placement_padding -masters sg13g2_antennanp -left 1 -right 1
global_connect
detailed_placement
check_placement

# the diodes' nets routed, and the antennas that the route shows repaired
utl::teeStringBegin
global_route -end_incremental -verbose
set messages [utl::teeStringEnd]
set overflow ""
foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> overflow
}
if {$overflow eq ""} {
    error "the global route printed no congestion summary"
}

# Where the incremental route leaves an edge over capacity, the whole chip is routed again. This is not
# the first choice, since from scratch release 1.0 kept single edges over, but on one gated layout it
# cleared the one edge that the incremental route left.
if {$overflow > 0} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> overflow
    }
}
repair_antennas -ratio_margin 30
check_placement
global_connect
estimate_parasitics -global_routing
report_stage pins

write_db $results/9_pins.odb

# overflow into the layer adjustments' reserve alone is left to the detailed router, as at global route
set spare ""
foreach line [split $messages \n] {
    if {[string match "*GRT-9010*" $line]} {
        set spare [string match "*all have free tracks*" $line]
    }
}
if {$overflow > 0 && $spare ne "1"} {
    error "global route left an overflow of $overflow tracks"
}
if {$overflow > 0} {
    puts "global route: $overflow tracks over the reserve of the layer adjustments, every such edge with free tracks"
}
