source $::env(FLOW_SCRIPTS)/macro_rows.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster vmu_bank]
set side [expr { [$bank_master getWidth] / double($dbu) }]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]
set region [expr { $height - $::env(PARTITION_NORTH_MARGIN) - $side }]

# WEST END
# The request queue, address generation, micro-TLB, arbiter, the
# crossbar's issue registers, the return and the TLB's own logic sit at the
# west end, beside the seq_ and rf_ pins, as the pipeline's cycles 0 to 2
# and 7 require. Left free in one run, the micro-TLB's mean x was 191 um,
# far from its TLB macros, and the top grew by 6,400 repair cells. They are
# held in an inclusive region under the partitions, as wide as their area
# needs at half density, below the strips of the crossbar slices.
set strip 10.8
set halo $::env(MACRO_ROWS_HALO_Y)
set west_top [expr { $region - $halo - $strip - $halo }]
set west_prefixes {}
foreach module {vmu_request vmu_agu vmu_utlb vmu_arbiter vmu_return vmu_l2tlb vmu_reset vmu_crossbar} {
  lappend west_prefixes {*}[module_instances $module]
}
set west_cells {}
set west_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] || [regexp {/u_slice[0-9]+/} $name] } {
    continue
  }
  foreach prefix $west_prefixes {
    if { [string match "${prefix}/*" $name] } {
      lappend west_cells $inst
      lassign [master_size $inst] cell_width cell_height
      set west_area [expr { $west_area + $cell_width * $cell_height }]
      break
    }
  }
}
set west_width [snap_down [expr { $west_area / 0.5 / $west_top + 0.432 }] 0.432]
set west_width [expr { min(max($west_width, 30.0), 150.0) }]

set west [odb::dbRegion_create $block west_end]
$west setRegionType INCLUSIVE
odb::dbBox_create $west 0 [expr { round(0.54 * $dbu) }] \
  [expr { round($west_width * $dbu) }] [expr { round($west_top * $dbu) }]
set west_group [odb::dbGroup_create $west west_end]
foreach inst $west_cells {
  $west_group addInst $inst
}

# TLB MACROS
# The two ways stack at the east edge of the west end, R0, so that their
# pins face west, towards the micro-TLB and the TLB's own logic.
set tlb [macros_of fakeram7_128x64]
if { [llength $tlb] != 2 } {
  utl::error FLW 940 "expected two fakeram7_128x64 at the top, found [llength $tlb]"
}
lassign [master_size [lindex $tlb 0]] tlb_width tlb_height
set tlb_x [expr { $west_width + $halo }]
set tlb_y [expr { $west_top / 2.0 - $tlb_height - 1.08 }]
put_macro [lindex $tlb 0] $tlb_x $tlb_y R0
put_macro [lindex $tlb 1] $tlb_x [expr { $west_top / 2.0 + 1.08 }] R0

utl::info FLW 941 [format "west end %.2f um wide, %d cells of %.0f um2; TLB macros at x %.2f um" \
  $west_width [llength $west_cells] $west_area $tlb_x]

# CROSSBAR SLICES
# Each bank's 4:1 slice is held in a strip under its partition. Left free,
# placement pulls all four slices to the west end, because a slice has four
# lane buses in and one bank bus out, and the far bank's request then runs
# 360 um after the slice instead of before it.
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
