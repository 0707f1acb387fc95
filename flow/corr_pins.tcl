source [file dirname [info script]]/common.tcl

load_stage 8_grt 1
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

proc inside_core {bterm master} {
    set box [$bterm getBBox]
    set core $::core
    return [list [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}] \
                 [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]]
}

# buffers at the inputs that repair left bare, or whose buffers lie far inside
# Placement buffers every input, but timing repair takes some buffers out again, and scan_en is skipped
# since it is held by case analysis. An input that meets logic then gets a buffer beside its pin.
# Placement also pulls an input's buffer towards its loads, and at 24 channels two sample inputs on
# the east edge had theirs 1.2 mm inside. The top's driver then drove the band's long wire through
# the pin, which the band's timing view models as a lumped load, and the view's arcs came out 30 ps
# from flat timing. An input whose nearest buffer lies more than 200 um from its pin, and an output
# whose driver does, gets a buffer of four beside its pin, so that the wire across the edge is short.
set far [ord::microns_to_dbu 200]
proc distance_from {bterm inst} {
    set box [$bterm getBBox]
    lassign [$inst getLocation] x y
    return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getIoType] ni {INPUT OUTPUT}} {
        continue
    }
    set bare 0
    set nearest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$bterm getIoType] eq "INPUT"} {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set bare 1
            }
        } elseif {![$iterm isOutputSignal]} {
            continue
        }
        set distance [distance_from $bterm $inst]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$bare} {
        set cell sg13g2_buf_2
    } elseif {$nearest ne "" && $nearest > $far} {
        set cell sg13g2_buf_4
    } else {
        continue
    }
    set location [lmap value [inside_core $bterm $buffer] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
        -buffer_name pin_buffer_$index -net_name pin_buffer_$index
    if {$bare} {
        puts "pin buffer: [$bterm getName]"
    } else {
        puts [format "pin buffer: %s, whose nearest cell lay %.0f um from it" [$bterm getName] [ord::dbu_to_microns $nearest]]
    }
    incr index
}

# diodes at the input pins
# The top's wire to an input ends on a gate inside the band, and the band's LEF view carries no antenna
# values, so the top's antenna check cannot see it. Each input gets a diode beside its pin here.
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set inst [odb::dbInst_create $block $diode pin_antenna_$index]
    [$inst findITerm A] connect [$bterm getNet]
    $inst setLocation {*}[inside_core $bterm $diode]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr index
}
puts "pin diodes: $index"

# A diode that abuts its buffer shares its Metal1 pin, and the router then closes a ring of wire
# through both cells. A site of padding keeps them apart.
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1
global_connect
detailed_placement
check_placement

# route again with the diodes in
# The band is routed whole again, since an incremental route keeps the earlier routes' overflow of the
# reserved capacity.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $results/reports/pins_congestion.rpt -verbose
set messages [utl::teeStringEnd]
estimate_parasitics -global_routing
report_stage pins

write_db $results/9_pins.odb

set overflow ""
foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> overflow
}
if {$overflow eq ""} {
    error "the global route printed no congestion summary"
}
if {$overflow > 0} {
    error "global route left an overflow of $overflow tracks"
}
