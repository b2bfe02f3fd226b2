# ROUTE OF THE NETS WITH A NON-DEFAULT RULE
# The ECO's route keeps the wires that its edits do not touch, the
# clock trunk's among them. The router applies a net's non-default rule
# only to the nets it routes, and on run R15 it put new wires of u_utlb
# beside the kept M6 wire of clk_trunk_1_out at the spacing of a
# default-width wire: sign-off's routing check found three M6 spacing
# errors there (R15, first sign-off). After the swaps, the patch
# destroys the wires of every net with a non-default rule and routes them
# again along their guides, with every other wire kept.
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set ruled {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend ruled [$net getName]
}
utl::info FLW 905 "[llength $ruled] nets with a non-default rule routed again: [join $ruled {, }]"
remove_fillers
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/patch_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
