source $::env(FLOW_SCRIPTS)/macro_rows.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster vmu_bank]
set side [expr { [$bank_master getWidth] / double($dbu) }]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]
set region [expr { $height - $::env(PARTITION_NORTH_MARGIN) - $side }]

# TLB MACROS
# The two ways stack at the east side of the west-end logic, R0, so that
# their pins face west, towards the micro-TLB and the TLB's own logic.
# The west end is as wide as its units need at the placement density
# over the height under the partitions.
set tlb [macros_of fakeram7_128x64]
if { [llength $tlb] != 2 } {
  utl::error FLW 940 "expected two fakeram7_128x64 at the top, found [llength $tlb]"
}
lassign [master_size [lindex $tlb 0]] tlb_width tlb_height

set west_units {}
foreach module {vmu_request vmu_agu vmu_utlb vmu_arbiter vmu_return vmu_l2tlb vmu_reset} {
  lappend west_units {*}[module_instances $module]
}
set west_area [area_under $west_units]
set west_width [expr { $west_area / $::env(PLACE_DENSITY) / $region }]
set west_width [expr { min(max($west_width, 30.0), 120.0) }]

set tlb_y [expr { $region / 2.0 - $tlb_height - 1.08 }]
put_macro [lindex $tlb 0] $west_width $tlb_y R0
put_macro [lindex $tlb 1] $west_width [expr { $region / 2.0 + 1.08 }] R0

utl::info FLW 941 [format "TLB macros at x %.2f um, west-end units %.0f um2" $west_width $west_area]

# CROSSBAR SLICES
# Each bank's 4:1 slice is held in a strip under its partition. Left free,
# placement pulls all four slices to the west end, because a slice has four
# lane buses in and one bank bus out, and the far bank's request then runs
# 360 um after the slice instead of before it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip 10.8
set halo [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
foreach bank [macros_of vmu_bank] {
  set slice_cells {}
  foreach iterm [$bank getITerms] {
    if { ![string match req_* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set cell [$driver getInst]
      if { [$driver isOutputSignal] && [regexp {^(.*/u_slice[0-9]+)/} [$cell getName] -> slice] } {
        dict set slice_cells $slice 1
      }
    }
  }
  if { [dict size $slice_cells] != 1 } {
    utl::error FLW 942 "[$bank getName] is not fed by exactly one crossbar slice: [dict keys $slice_cells]"
  }
  set slice [lindex [dict keys $slice_cells] 0]
  set box [$bank getBBox]
  set region [odb::dbRegion_create $block [$bank getName]_slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr { [$box yMin] - $halo - round($strip * $dbu) }] \
    [$box xMax] [expr { [$box yMin] - $halo }]
  set group [odb::dbGroup_create $region [$bank getName]_slice]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "$slice/*" [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 943 "$slice: $count cells under [$bank getName]"
}
