# Copy of the ECO's top with the dec_b_wake net routed on M8, above the top's
# signal layers, which check_floorplan must reject

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [$block findNet dec_b_wake]
set wire [$net getWire]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
}
set box [[lindex [[$block findBTerm dec_b_wake] getBPins] 0] getBBox]
set y [expr {[$box yMin] - 4 * [$block getDbUnitsPerMicron]}]

# The encoder starts the wire again, so the net keeps only this segment.
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [expr {[$box xMin] + 2 * [$block getDbUnitsPerMicron]}] $y
$encoder end
write_db $::env(CHECK_MOVED_ODB)
