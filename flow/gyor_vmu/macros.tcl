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
