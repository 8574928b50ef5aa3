# Copy of the ECO's top with dec_a_wake moved to the south edge, which
# check_floorplan must reject

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm dec_a_wake] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name dec_a_wake -layer M5 -location "$x 0" -pin_size {0.024 0.240} -force_to_die_boundary
write_db $::env(CHECK_MOVED_ODB)
