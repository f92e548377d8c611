# Moves one request pin from the west edge to the east edge of the placed
# database, which check_floorplan.tcl must reject under pin-sides.
read_db $::env(PLACED_ODB)
place_pin -pin_name {req_data[0]} -layer M4 -location {250 100} -pin_size {0.2 0.024} -force_to_die_boundary
write_db $::env(BAD_ODB)
