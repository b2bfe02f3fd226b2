source $::env(SCAN_SWAP_TCL)
source $::env(FLOW_SCRIPTS)/floorplan_size.tcl

# SIDE OF THE SQUARE
# The core is a square that holds cells, taps and macros at the target
# utilization. Taps depend on its side, so the side is found by iteration
# and rounded up to whole rows (0.27 um, five sites). The die adds two
# rows on every side, so that the edge rails lie inside it.
lassign [design_areas] cell_area macro_area
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set margin 0.54

set core [expr { sqrt(($cell_area + $macro_area) / $utilization) }]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set taps [tap_area $core $core]
  set core [expr { sqrt(($cell_area + $taps + $macro_area) / $utilization) }]
}
set core [snap_up $core 0.27]
set taps [tap_area $core $core]
set side [expr { $core + 2 * $margin }]

set ::env(DIE_AREA) "0 0 $side $side"
set ::env(CORE_AREA) "$margin $margin [expr { $side - $margin }] [expr { $side - $margin }]"

write_size_report [list \
  "level vmu_bank" \
  [format "standard cells (scan flops in) %.1f um2" $cell_area] \
  [format "taps (estimate) %.1f um2" $taps] \
  [format "macros %.1f um2" $macro_area] \
  [format "target utilization %.1f %%" $::env(TARGET_UTILIZATION)] \
  [format "core side %.3f um" $core] \
  [format "die side S %.3f um" $side] \
  [format "utilization of the core %.2f %%" \
    [expr { 100.0 * ($cell_area + $taps + $macro_area) / ($core * $core) }]]]
