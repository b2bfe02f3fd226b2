# DETAILED ROUTING AFTER THE ECO
# Sourced first of the level's ECO scripts, so that the cells are listed
# before any repair. The detailed route after the edits keeps every wire
# that no edit touched. A net is routed again when its pins changed (the
# ECO's own rule), when it has a pin on a cell that is new, moved, turned
# or of another master (sizing keeps a pin's name and the cell's origin,
# not the pin's shape), when it has a pin on a cell within ECO_ROUTE_HALO
# um of such a cell (clock nets excepted), and when it has a wire or via
# on M1 to M3 within that distance of such a cell, so that the changed
# cells' pins have room for access.
#
# Runs R7 to R14 destroyed every wire ahead of this route: R6's ECO, with
# only the changed nets routed again, stopped in its third iteration with
# DRT-1231 (the SI pin of u_crossbar/lane_addr_hi[26], a flop that no edit
# had moved, had no access point). A full route takes as long as the
# flow's detailed route (2 h 21 min at 8 threads on R14), and its wires
# are not the ones that repair judged: R7's crossbar nets came back at up
# to 334.5 ps against a 272 ps target. When the router stops on a pin
# without access, the nets of the cells within ECO_ROUTE_RETRY_HALO um of
# that pin's cell join the routed set and the route starts again, up to
# ECO_ROUTE_RETRIES times; after that, or on any other error, every wire
# is destroyed and each net is routed along the incremental global
# route's guides, as on R7 to R14.

set eco_route_halo [expr { [env_var_exists_and_non_empty ECO_ROUTE_HALO] ? $::env(ECO_ROUTE_HALO) : 0.5 }]
set eco_route_retry_halo [expr { [env_var_exists_and_non_empty ECO_ROUTE_RETRY_HALO] ? $::env(ECO_ROUTE_RETRY_HALO) : 5.0 }]
set eco_route_retries [expr { [env_var_exists_and_non_empty ECO_ROUTE_RETRIES] ? $::env(ECO_ROUTE_RETRIES) : 3 }]

proc eco_route_cell_key { inst } {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set eco_route_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set eco_route_cells [$inst getName] [eco_route_cell_key $inst]
}
utl::info FLW 974 "[dict size $eco_route_cells] cells listed ahead of the ECO's edits"

# Cells in buckets of 5 um, for the halo searches.
proc eco_route_buckets { } {
  set buckets [dict create]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr { 5 * $dbu }]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $step }] } { $x <= [$box xMax] / $step } { incr x } {
      for { set y [expr { [$box yMin] / $step }] } { $y <= [$box yMax] / $step } { incr y } {
        dict lappend buckets "$x $y" $inst
      }
    }
  }
  return [list $step $buckets]
}

# Cells whose box comes within halo um of one of the given cells.
proc eco_route_near { insts halo index } {
  lassign $index step buckets
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grow [expr { round($halo * $dbu) }]
  set found [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $grow }]
    set y0 [expr { [$box yMin] - $grow }]
    set x1 [expr { [$box xMax] + $grow }]
    set y1 [expr { [$box yMax] + $grow }]
    for { set x [expr { $x0 / $step }] } { $x <= $x1 / $step } { incr x } {
      for { set y [expr { $y0 / $step }] } { $y <= $y1 / $step } { incr y } {
        if { ![dict exists $buckets "$x $y"] } {
          continue
        }
        foreach other [dict get $buckets "$x $y"] {
          set obox [$other getBBox]
          if { [$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1 } {
            dict set found [$other getName] $other
          }
        }
      }
    }
  }
  dict values $found
}

# Destroys the wires of the nets on the given cells; clock nets only when
# with_clocks is set. Returns the number of wires destroyed.
proc eco_route_clear { insts with_clocks } {
  set destroyed 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      if { !$with_clocks && [$net getSigType] == "CLOCK" } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  return $destroyed
}

proc eco_route_destroy_all { } {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Nets with a wire or via on M1 to M3 within halo um of one of the given
# cells: wires that pass over a moved or new cell block its pins.
proc eco_route_crossing { insts halo } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grow [expr { round($halo * $dbu) }]
  set step [expr { 5 * $dbu }]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set area [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
      [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
    lassign $area x0 y0 x1 y1
    for { set x [expr { $x0 / $step }] } { $x <= $x1 / $step } { incr x } {
      for { set y [expr { $y0 / $step }] } { $y <= $y1 / $step } { incr y } {
        dict lappend boxes "$x $y" $area
      }
    }
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set hit 0
    $paths begin $wire
    while { !$hit && [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          if { $via == "NULL" || [[$via getBottomLayer] getRoutingLevel] > 3 } {
            continue
          }
        } elseif { [[$shape getTechLayer] getRoutingLevel] > 3 } {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for { set x [expr { $sx0 / $step }] } { !$hit && $x <= $sx1 / $step } { incr x } {
          for { set y [expr { $sy0 / $step }] } { !$hit && $y <= $sy1 / $step } { incr y } {
            if { ![dict exists $boxes "$x $y"] } {
              continue
            }
            foreach area [dict get $boxes "$x $y"] {
              lassign $area x0 y0 x1 y1
              if { $sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1 } {
                set hit 1
                break
              }
            }
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      lappend found $net
    }
  }
  return $found
}

rename detailed_route eco_detailed_route
proc detailed_route { args } {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_route_cells $name] || [dict get $::eco_route_cells $name] != [eco_route_cell_key $inst] } {
      lappend changed $inst
    }
  }
  set destroyed [eco_route_clear $changed 1]
  set index [eco_route_buckets]
  set near [eco_route_near $changed $::eco_route_halo $index]
  incr destroyed [eco_route_clear $near 0]
  set crossing [eco_route_crossing $changed $::eco_route_halo]
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  set kept 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr kept
    }
  }
  utl::info FLW 977 "[llength $changed] cells new, moved or resized, [llength $near] cells within $::eco_route_halo um, [llength $crossing] nets over them; $destroyed more wires destroyed, $kept kept"
  for { set attempt 0 } { $attempt <= $::eco_route_retries } { incr attempt } {
    if { ![catch { eco_detailed_route {*}$args } message] } {
      return
    }
    utl::warn FLW 978 "detailed route stopped: $message"
    if { ![regexp {No access point for (\S+)/([^/\s]+)} $message -> cell pin] } {
      set cell ""
      foreach line [split $::errorInfo "\n"] {
        if { [regexp {No access point for (\S+)/([^/\s]+)} $line -> cell pin] } {
          break
        }
      }
    }
    if { $cell == "" || [$block findInst $cell] == "NULL" || $attempt == $::eco_route_retries } {
      break
    }
    set around [eco_route_near [list [$block findInst $cell]] $::eco_route_retry_halo $index]
    set more [eco_route_clear $around 1]
    utl::info FLW 999 "$cell/$pin: [llength $around] cells within $::eco_route_retry_halo um, $more more wires destroyed; route again"
  }
  utl::warn FLW 997 "[eco_route_destroy_all] wires destroyed; every net routed again"
  eco_detailed_route {*}$args
}
