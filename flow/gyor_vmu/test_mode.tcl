# TEST MODE
# test_mode is held by case analysis in every mode of the flow, so repair
# never sees its slew. It crosses the die to the four partitions and the
# reset muxes, which saw 586 ps in run R2. It gets a buffer at its pin and
# one for the loads nearest each partition. Ahead of global placement the
# flow's buffer removal took them out again (run R5), so this runs after it,
# and in the ECO on databases placed before.
set block [ord::get_db_block]
set db [ord::get_db]
set banks [lsort -command {apply {{a b} {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}}} [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] == "vmu_bank" ? $inst : [continue] } }]]
set net [[$block findBTerm test_mode] getNet]
# A database placed with this script in place already has them.
if { [$block findInst test_mode_buffer] != "NULL" } {
  utl::info FLW 966 "test_mode is buffered already"
  return
}
set groups {}
foreach iterm [$net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  foreach bank $banks index {0 1 2 3} {
    set centre [expr { ([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2 }]
    set best [expr { ([[[lindex $banks $nearest] getBBox] xMin] + [[[lindex $banks $nearest] getBBox] xMax]) / 2 }]
    if { abs($centre - $x) < abs($best - $x) } {
      set nearest $index
    }
  }
  dict lappend groups $nearest $iterm
}
set trunk [odb::dbNet_create $block test_mode_trunk]
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] test_mode_buffer]
lassign [[$block findBTerm test_mode] getFirstPinLocation] found pin_x pin_y
$port_buffer setLocation $pin_x [expr { $pin_y + 540 }]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $net
[$port_buffer findITerm Y] connect $trunk
dict for {index iterms} $groups {
  set group_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] test_mode_buffer$index]
  set group_net [odb::dbNet_create $block test_mode_$index]
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $group_net
  }
  $group_buffer setLocation [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]
  $group_buffer setPlacementStatus PLACED
  [$group_buffer findITerm A] connect $trunk
  [$group_buffer findITerm Y] connect $group_net
}
global_connect
utl::info FLW 965 "test_mode buffered to [dict size $groups] groups"

