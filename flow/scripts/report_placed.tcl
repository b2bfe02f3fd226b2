source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set out [open $report w]

# SLACK
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  puts $out [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# WORST PATHS
puts $out "\nworst setup paths at the slow corner, one per endpoint"
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# VT MIX
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr counts $vt
    incr total
  }
}
set out [open $report a]
puts $out "\ncells $total: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr { 100.0 * [dict get $counts SL] / max($total, 1) }]]%)"
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/3_placed_paths.rpt
puts [exec cat $report]
