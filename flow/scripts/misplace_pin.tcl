# A bad input for the floorplan check: an L2 pin (the bank's l2_req_valid
# unless PIN names another) moved from the north edge to the south edge.
read_db $::env(IN_DB)
set pin [expr { [info exists ::env(PIN)] ? $::env(PIN) : "l2_req_valid" }]
place_pin -pin_name $pin -layer M5 -location {10.0 0} -pin_size {0.024 0.096} \
  -force_to_die_boundary
write_db $::env(OUT_DB)
