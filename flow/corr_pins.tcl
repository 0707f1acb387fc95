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

# buffers at the inputs that repair left bare
# Placement buffers every input, but timing repair takes some buffers out again, and scan_en is skipped
# since it is held by case analysis. An input that meets logic then gets a buffer beside its pin.
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set location [lmap value [inside_core $bterm $buffer] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location $location \
            -buffer_name pin_buffer_$index -net_name pin_buffer_$index
        puts "pin buffer: [$bterm getName]"
        incr index
    }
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
