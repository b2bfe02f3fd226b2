# Buffers that repair adds join no group, and legalization cannot move
# them out of a region that they landed in. Those inside a region join its
# group, so that they stay where repair put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if { [llength $groups] == 0 } {
    continue
  }
  set group [lindex $groups 0]
  set boxes [$region getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] ||
         [$inst getPlacementStatus] in {NONE UNPLACED FIRM LOCKED COVER} } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
    set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
    foreach box $boxes {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 950 "[$region getName]: $joined repair cells joined the region"
}
