# expect: pins
# A load data pin moved from the south edge to the west edge
place_pin -pin_name {load_data[5]} -layer M4 -location {0 40} -force_to_die_boundary
