source $::env(SCAN_SWAP_TCL)
source $::env(FLOW_SCRIPTS)/floorplan_size.tcl

# PARTITION FOOTPRINT
set bank_master [[ord::get_db] findMaster vmu_bank]
if { $bank_master == "NULL" } {
  utl::error FLW 930 "no vmu_bank abstract is loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set side [expr { [$bank_master getWidth] / double($dbu) }]

# WIDTH
# Four partitions and three channels. Each partition's origin sits on the
# M5 track pitch (48 nm), so that its north pins and the top's share
# tracks, and the die is whole sites wide (54 nm), because the partition
# row must fit in the core. The channel is widened to the first width
# that meets both.
set side_nm [expr { round($side * 1000) }]
set channel_nm [expr { round($::env(PARTITION_CHANNEL) * 1000) }]
while { ($side_nm + $channel_nm) % 48 != 0 || (4 * $side_nm + 3 * $channel_nm) % 54 != 0 } {
  incr channel_nm
}
set channel [expr { $channel_nm / 1000.0 }]
set width [expr { (4 * $side_nm + 3 * $channel_nm) / 1000.0 }]

# HEIGHT
# Cells, taps, the TLB macros and the partitions by their footprint, at the
# target utilization over the core. The core spans the full width, because
# the partition row does, and leaves two rows at the south and north edges
# so that the edge rails lie inside the die.
lassign [design_areas] cell_area macro_area
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set margin 0.54
set core_width $width
set core_height [expr { ($cell_area + $macro_area) / $utilization / $core_width }]
set north $::env(PARTITION_NORTH_MARGIN)
for { set pass 0 } { $pass < 4 } { incr pass } {
  set taps [tap_area $core_width [expr { $core_height - $side - $north }]]
  set core_height [expr { ($cell_area + $taps + $macro_area) / $utilization / $core_width }]
}
set core_height [snap_up $core_height 0.27]
set taps [tap_area $core_width [expr { $core_height - $side - $north }]]
set height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $margin $width [expr { $height - $margin }]"
set ::env(PARTITION_SIDE) $side
set ::env(PARTITION_PITCH) [expr { $side + $channel }]

write_size_report [list \
  "level gyor_vmu" \
  [format "partition side S %.3f um" $side] \
  [format "channel c %.3f um" $channel] \
  [format "standard cells (scan flops in) %.1f um2" $cell_area] \
  [format "taps (estimate) %.1f um2" $taps] \
  [format "macros and partitions %.1f um2" $macro_area] \
  [format "target utilization %.1f %%" $::env(TARGET_UTILIZATION)] \
  [format "die %.3f x %.3f um" $width $height] \
  [format "core %.3f x %.3f um" $core_width $core_height] \
  [format "utilization of the core %.2f %%" \
    [expr { 100.0 * ($cell_area + $taps + $macro_area) / ($core_width * $core_height) }]] \
  [format "region under the partitions %.2f um" \
    [expr { $height - $north - $side }]]]
