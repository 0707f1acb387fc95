source [file dirname [info script]]/common.tcl

read_db $results/6_place.odb
set block [ord::get_db_block]
set failures {}

# every name of the constraints is found
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {not found|does nothing} $line]} {
        lappend failures "constraints: $line"
    }
}

# every endpoint is timed
source $platform/setRC.tcl
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [utl::redirectStringEnd]]
if {$unconstrained ne ""} {
    lappend failures "timing: $unconstrained"
}

# Macros stand in the core on the manufacturing grid, apart from each other and from every placement
# blockage (the keep-out among them).
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro: $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [overlap $box [$blockage getBBox]]} {
            lappend failures "macro: $name overlaps a placement blockage"
        }
    }
}

# every supply pin is on a net, and each supply net is one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
