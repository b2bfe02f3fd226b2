# DETAILED ROUTING AFTER THE ECO
# With the untouched nets' wires kept, the ECO's detailed route of run R6
# stopped in its third iteration on a pin that had no access point
# (DRT-1231, u_crossbar/lane_addr_hi[26]/SI, a flop that no edit moved).
# Every wire is destroyed ahead of detailed routing, and the router routes
# each net again along the incremental global route's guides.
rename detailed_route eco_detailed_route
proc detailed_route { args } {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 997 "$destroyed wires destroyed ahead of detailed routing"
  eco_detailed_route {*}$args
}
