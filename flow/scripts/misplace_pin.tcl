# A bad input for the floorplan check: the bank's l2_req_valid moved from
# the north edge to the south edge.
read_db $::env(IN_DB)
place_pin -pin_name l2_req_valid -layer M5 -location {10.0 0} -pin_size {0.024 0.096} \
  -force_to_die_boundary
write_db $::env(OUT_DB)
