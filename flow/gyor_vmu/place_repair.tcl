# PLACEMENT REPAIR, TOP
# The common repair and region membership (flow/scripts/place_repair.tcl),
# then every region's cells into their region ahead of legalization.
source $::env(FLOW_SCRIPTS)/place_repair.tcl

# REGION CLAMP
# Global placement leaves a few cells of a group outside its region (on
# run R12, one of crossbar slice 2's and 26 of the west end's).
# Legalization then moved 157 of slice 2's cells up to 42 um east, to the
# strip's east end: 93% of a 4 x 2 um bin and 370 pins in 8 um2, where
# all of the detailed route's 512 violations after its seventh iteration
# lay. Each member outside its region is moved to the nearest point inside
# it ahead of legalization. On R12's resized placement, in a scratch
# session (29 cells moved), legalization's total displacement then fell
# from 10,233 um to 5,288 um, and that bin's use from 93% to 13%.
set clamp_block [ord::get_db_block]
foreach clamp_group [$clamp_block getGroups] {
  set clamp_region [$clamp_group getRegion]
  if { $clamp_region == "NULL" } {
    continue
  }
  set clamp_boxes [$clamp_region getBoundaries]
  if { [llength $clamp_boxes] != 1 } {
    utl::error FLW 948 "[$clamp_region getName] has [llength $clamp_boxes] boxes, one expected"
  }
  set clamp_box [lindex $clamp_boxes 0]
  set clamped 0
  foreach inst [$clamp_group getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED FIRM LOCKED COVER} } {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set new_x [expr { min(max($x, [$clamp_box xMin]), [$clamp_box xMax] - [$master getWidth]) }]
    set new_y [expr { min(max($y, [$clamp_box yMin]), [$clamp_box yMax] - [$master getHeight]) }]
    if { $new_x != $x || $new_y != $y } {
      $inst setLocation $new_x $new_y
      incr clamped
    }
  }
  utl::info FLW 949 "[$clamp_region getName]: $clamped cells moved into the region"
}
