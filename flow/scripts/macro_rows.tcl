# Instances of a master, in name order.
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  set names [list [$a getName] [$b getName]]
  if { [lindex [lsort -dictionary $names] 0] == [lindex $names 0] } {
    return -1
  }
  return 1
}

# Instance names of a module in the synthesized netlist, which keeps the
# hierarchy.
proc module_instances { module } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  set pattern [format {^\s*\S*%s\S*\s+\\?(\S+)\s*\($} $module]
  set found {}
  foreach {line name} [regexp -all -inline -line $pattern $text] {
    lappend found $name
  }
  return $found
}

# Standard-cell area under hierarchical prefixes, in um2.
proc area_under { prefixes } {
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    foreach prefix $prefixes {
      if { [string match "${prefix}/*" [$inst getName]] } {
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
        break
      }
    }
  }
  return $area
}

proc standard_cell_area { } {
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  return $area
}

proc master_size { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

# Place a macro with its lower-left corner at x y (um), snapped to sites
# and M4 tracks so that its pins sit on tracks.
proc put_macro { inst x y orientation } {
  set x [snap_down $x 0.432]
  set y [snap_down $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [list $x $y]
}
