source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set block [ord::get_db_block]
set side [expr { [[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set middle [expr { $side / 2.0 }]
set margin 2.0

# NORTH: L2 LINK
# Line buffer bit i takes fill bit i and sends write-back bit i, so the two
# data buses interleave bit by bit, with the control and address pins in
# the middle of the edge.
set fill_data [port_bits l2_rsp_data*]
set write_data [port_bits l2_req_data*]
set half [expr { [llength $fill_data] / 2 }]
set north {}
foreach fill [lrange $fill_data 0 $half-1] write [lrange $write_data 0 $half-1] {
  lappend north $fill $write
}
lappend north {*}[port_bits l2_req_valid l2_req_write l2_req_id* l2_req_addr* \
  l2_req_credit l2_rsp_valid l2_rsp_id* l2_rsp_last]
foreach fill [lrange $fill_data $half end] write [lrange $write_data $half end] {
  lappend north $fill $write
}
place_pin_row $north north $margin [expr { $side - $margin }]

# SOUTH: RETURN WEST OF THE CLOCK, REQUEST EAST OF IT
# The return runs west to the top's return register, and the request
# comes up from the crossbar slice under the bank.
set south_west [port_bits rsp_valid rsp_lane* rsp_tag* rsp_data* \
  replay_req work_req hold_req evt_hit evt_miss flush_busy scan_out*]
set south_east [port_bits rst_n scan_en test_mode scan_in* flush_start slot_replay \
  req_valid req_store req_size* req_lane* req_tag* req_addr_lo* req_addr_hi* req_data*]
place_pin_row $south_west south $margin [expr { $middle - $margin }]
place_pin_row [port_bits clk] south $middle $middle
place_pin_row $south_east south [expr { $middle + $margin }] [expr { $side - $margin }]

check_all_pins_placed
