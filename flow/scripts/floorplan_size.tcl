# Area counts for sizing a floorplan, as CORE_UTILIZATION and signoff count
# them: standard cells with taps, plus macros (hardened blocks by their
# footprint), over the core.

proc master_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# {cells macros}: the areas in um2 of the design as it stands.
proc design_areas { } {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macros [expr { $macros + [master_area $master] }]
    } else {
      set cells [expr { $cells + [master_area $master] }]
    }
  }
  return [list $cells $macros]
}

# Taps that the platform's tapcell script adds to a core of this size: an
# endcap at both ends of every row, and in every other row a tap each
# 50 um (measured on the first floorplans: 803 placed against 883 here).
proc tap_area { width height } {
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set rows [expr { int($height / 0.27) }]
  set count [expr { 2 * $rows + $rows / 2.0 * $width / 50.0 }]
  return [expr { $count * [master_area $tap] }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc write_size_report { lines } {
  set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}
