# Port bits that match each pattern in turn, every bus in index order.
proc port_bits { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    lappend names [$bterm getName]
  }
  set bits {}
  foreach pattern $args {
    foreach name [lsort -dictionary $names] {
      if { [string match $pattern $name] && $name ni $bits } {
        lappend bits $name
      }
    }
  }
  return $bits
}

# Tracks of a layer across the edge: x for north and south, y for west and east.
proc edge_tracks { layer edge } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $edge in {north south} } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc pin_location { edge coordinate } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set top [expr { [$die yMax] / double($dbu) }]
  set right [expr { [$die xMax] / double($dbu) }]
  switch $edge {
    north { return [list $coordinate $top] }
    south { return [list $coordinate 0] }
    west { return [list 0 $coordinate] }
    east { return [list $right $coordinate] }
  }
}

# Spread the pins evenly between from and to (um along the edge), each on
# its own track. A row of one pin with from equal to to sits on the track
# nearest that point.
proc place_pin_row { pins edge from to { layer "" } } {
  if { [llength $pins] == 0 } {
    return
  }
  if { $layer == "" } {
    set layer [expr { $edge in {north south} ? "M5" : "M4" }]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tracks [lmap track [edge_tracks $layer $edge] { expr { $track / double($dbu) } }]
  set first [lsearch -sorted -real -bisect $tracks $from]
  set last [lsearch -sorted -real -bisect $tracks $to]
  set first [expr { max($first, 0) }]
  set count [llength $pins]
  set available [expr { $last - $first + 1 }]
  if { $count > $available } {
    utl::error FLW 910 "$count pins do not fit on $available $layer tracks of the $edge edge"
  }
  set step [expr { $available / double($count) }]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set pin_size [list [expr { $width / double($dbu) }] 0.096]
  if { $edge in {west east} } {
    set pin_size [lreverse $pin_size]
  }
  set index 0
  foreach pin $pins {
    set track [expr { $first + int(($index + 0.5) * $step) }]
    place_pin -pin_name $pin -layer $layer -pin_size $pin_size \
      -location [pin_location $edge [lindex $tracks $track]] -force_to_die_boundary
    incr index
  }
}

# Place a pin at an exact coordinate along an edge.
proc place_pin_at { pin edge coordinate layer } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set pin_size [list [expr { $width / double($dbu) }] 0.096]
  if { $edge in {west east} } {
    set pin_size [lreverse $pin_size]
  }
  place_pin -pin_name $pin -layer $layer -pin_size $pin_size \
    -location [pin_location $edge $coordinate] -force_to_die_boundary
}

proc check_all_pins_placed { } {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
      lappend loose [$bterm getName]
    }
  }
  if { [llength $loose] > 0 } {
    utl::error FLW 911 "[llength $loose] pins have no place: [lrange $loose 0 19]"
  }
}
