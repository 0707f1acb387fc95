source [file dirname [info script]]/common.tcl

read_db $results/11_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The block will route its signals on Metal1 to Metal3 over the whole core, so the view closes these
# layers there. Metal4 stays open between the grid's straps for the top's wires across the band.
set core [$block getCoreArea]
foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

write_abstract_lef $results/$::env(TOP)_abstract.lef
