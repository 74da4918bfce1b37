# The floorplan check reads a placed layout. The ECO's final database loses its fill and its
# signal wires here, so that the check's chain and placement rules read the ECO's netlist.
read_db $::env(ECO_FINAL_ODB)
remove_fillers

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $::env(ECO_PLACED_DEF)
