# Usage: LEVEL=vmu_bank|gyor_vmu PLACED_DB=file.odb [FLOW_CONFIG=config.mk]
#        openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set placed_db $::env(PLACED_DB)
set config_file [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/$level/config.mk" }]

set passed 0
set failed 0
proc item { ok name detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish { } {
  global passed failed
  puts "floorplan: $passed passed, $failed failed"
  exit [expr { $failed > 0 ? 1 : 0 }]
}

# SETTINGS
# Plain assignments of the level's config.mk, the flow's own settings.
set settings [dict create]
if { [catch { open $config_file } handle] } {
  item 0 settings "cannot read $config_file"
  finish
}
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $handle
foreach key {TARGET_UTILIZATION MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $key] } {
    item 0 settings "$config_file sets no $key"
    finish
  }
}

if { [catch { read_db $placed_db } message] } {
  item 0 database "cannot read $placed_db: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# WITHDRAWN MACRO
set withdrawn {}
foreach inst [$block getInsts] {
  if { [string match *fakeram_256x128* [[$inst getMaster] getName]] } {
    lappend withdrawn [$inst getName]
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match *fakeram_256x128* [$master getName]] } {
      lappend withdrawn "master [$master getName]"
    }
  }
}
item [expr { [llength $withdrawn] == 0 }] withdrawn_macro \
  [expr { [llength $withdrawn] ? "found: [lrange $withdrawn 0 4]" : "no fakeram_256x128 master or instance" }]

# UTILIZATION
# Cells with taps (no fill or decap) plus macros over the core, as the
# floorplan was sized. The floorplan database beside the placed one gives
# the planned figure; placement buffering may add a few points.
proc utilization { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [string match CORE_SPACER $type] || [string match *DECAP* [$master getName]] ||
         [string match FILLER* [$master getName]] } {
      continue
    }
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set box [$block getCoreArea]
  return [expr { 100.0 * $area / ([um [$box dx]] * [um [$box dy]]) }]
}
set target [dict get $settings TARGET_UTILIZATION]
set placed_utilization [utilization $block]
item [expr { $placed_utilization >= $target - 1.0 && $placed_utilization <= $target + 6.0 }] \
  utilization_placed [format "%.2f%% (target %s%%, allowed -1 to +6 points after buffering)" \
  $placed_utilization $target]

set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]
if { [file exists $floorplan_db] } {
  set plan [odb::dbDatabase_create]
  odb::read_db $plan $floorplan_db
  set plan_utilization [utilization [[$plan getChip] getBlock]]
  item [expr { abs($plan_utilization - $target) <= 1.0 }] utilization_floorplan \
    [format "%.2f%% (target %s%% +-1 point)" $plan_utilization $target]
} else {
  item 0 utilization_floorplan "no $floorplan_db beside the placed database"
}

# MACROS: INSIDE, ORIENTATION, KEEP-OUTS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set halo [expr { [dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 1.08 }]
set halo [expr { round($halo * $dbu) - 1 }]
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set inside [expr { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                     [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }]
  set fixed [expr { [$macro getPlacementStatus] in {FIRM LOCKED COVER} }]
  item [expr { $inside && $fixed }] macro_placed/$name "$master at [$macro getOrient], fixed inside the die"
  if { [string match fakeram* $master] } {
    item [expr { [$macro getOrient] in {R0 MY} }] macro_orientation/$name \
      "[$macro getOrient] (R0 or MY keep the M4 supply stripes east-west)"
  }
  # The top's north margin holds rows one row clear of the partitions
  # (Gyor-VMU floorplan, section "Floorplan"); they count apart.
  set intruders 0
  set strip 0
  set margin [expr { [dict exists $settings PARTITION_NORTH_MARGIN] ?
    round([dict get $settings PARTITION_NORTH_MARGIN] * $dbu) : 0 }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
         [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo } {
      if { $master == "vmu_bank" && [$row_box yMin] > [$box yMax] &&
           [$row_box yMax] <= [$box yMax] + $margin } {
        incr strip
      } else {
        incr intruders
      }
    }
  }
  set note [expr { $master == "vmu_bank" ? ", $strip rows of the north strip" : "" }]
  item [expr { $intruders == 0 }] macro_keepout/$name \
    "$intruders row segments within [um $halo] um$note"
}

# SCAN
set plain 0
set scan 0
set gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    incr plain
  } elseif { [string match SDF* $master] } {
    incr scan
  } elseif { [string match ICG* $master] } {
    incr gates
    set enable [[$inst findITerm SE] getNet]
    if { $enable == "NULL" } {
      incr plain
    }
  }
}
item [expr { $plain == 0 && $scan > 0 }] scan_flops \
  "$scan scan flops, $gates clock gates, $plain flops or gates without scan"

# PLACEMENT
set unplaced 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
item [expr { $unplaced == 0 }] placed "$unplaced cells unplaced"

# PINS
# Side and layer of each signal pin.
proc pin_box { bterm } {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_side { box } {
  global die
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list [expr { [$die yMax] - $y }] north [expr { $y - [$die yMin] }] south \
    [expr { $x - [$die xMin] }] west [expr { [$die xMax] - $x }] east]
  set best ""
  set nearest ""
  foreach {distance side} $distances {
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

set pins [dict create]
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set box [pin_box $bterm]
  if { $box == "" } {
    dict set pins [$bterm getName] [list none "" 0 0]
    continue
  }
  set layer [$box getTechLayer]
  if { [$layer getRoutingLevel] > $max_layer } {
    lappend too_high [$bterm getName]
  }
  dict set pins [$bterm getName] [list [pin_side $box] [$layer getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pins_matching { pattern } {
  global pins
  return [dict filter $pins key $pattern]
}

proc side_item { name pattern side { layer "" } } {
  set wrong {}
  set matched [pins_matching $pattern]
  dict for {pin place} $matched {
    lassign $place pin_side pin_layer
    if { $pin_side != $side || ($layer != "" && $pin_layer != $layer) } {
      lappend wrong "$pin ($pin_side $pin_layer)"
    }
  }
  set count [dict size $matched]
  item [expr { $count > 0 && [llength $wrong] == 0 }] pins_$name \
    [expr { [llength $wrong] ? "[llength $wrong] of $count off the $side edge: [lrange $wrong 0 4]" : "$count pins on the $side edge[expr { $layer != {} ? " on $layer" : {} }]" }]
}

item [expr { [llength $too_high] == 0 }] pin_layers \
  "[llength $too_high] signal pins above [dict get $settings MAX_ROUTING_LAYER]"

# ROUTING LAYERS
# Supply wires stay on the level's layers: M6 in the partition, M9 at the top.
set supply_top [expr { $level == "vmu_bank" ? "M6" : "M9" }]
set supply_limit [[$tech findLayer $supply_top] getRoutingLevel]
set high_supply 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $supply_limit } {
        incr high_supply
      }
    }
  }
}
item [expr { $high_supply == 0 }] supply_layers "$high_supply supply shapes above $supply_top"
set expected_top [expr { $level == "vmu_bank" ? "M6" : "M7" }]
item [expr { [dict get $settings MAX_ROUTING_LAYER] == $expected_top }] routing_layers \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] (plan: $expected_top)"

if { $level == "vmu_bank" } {
  # PARTITION PINS
  side_item l2 l2_* north M5
  set elsewhere {}
  set count 0
  dict for {pin place} $pins {
    if { ![string match l2_* $pin] } {
      incr count
      if { [lindex $place 0] != "south" } {
        lappend elsewhere "$pin ([lindex $place 0])"
      }
    }
  }
  item [expr { [llength $elsewhere] == 0 }] pins_south \
    "[llength $elsewhere] of $count request, return, status, scan and clock pins off the south edge [lrange $elsewhere 0 4]"
  lassign [dict get $pins clk] clk_side clk_layer clk_x
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  item [expr { $clk_side == "south" && abs($clk_x - $middle) <= $dbu }] pins_clock \
    [format "clk on the %s edge %.2f um from its middle" $clk_side [um [expr { abs($clk_x - $middle) }]]]
} else {
  # PARTITION ROW AND CHANNELS
  set partitions {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] == "vmu_bank" } {
      lappend partitions [list [[$macro getBBox] xMin] $macro]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  item [expr { [llength $partitions] == 4 }] partitions "[llength $partitions] vmu_bank partitions"
  set channel_limit 12.0
  for { set index 1 } { $index < [llength $partitions] } { incr index } {
    set west [[lindex $partitions $index-1 1] getBBox]
    set east [[lindex $partitions $index 1] getBBox]
    set channel [um [expr { [$east xMin] - [$west xMax] }]]
    item [expr { $channel > 0 && $channel <= $channel_limit && [$east yMin] == [$west yMin] }] \
      channel_$index [format "%.3f um (at most %.0f), partitions in one row" $channel $channel_limit]
  }
  set first [[lindex $partitions 0 1] getBBox]
  set last [[lindex $partitions end 1] getBBox]
  set row_width [um [expr { [$last xMax] - [$first xMin] }]]
  item [expr { abs($row_width - $die_width) < 0.01 }] top_width \
    [format "partition row %.3f um, die %.3f um" $row_width $die_width]
  set margin [um [expr { [$die yMax] - [$first yMax] }]]
  item [expr { $margin > 0 && $margin <= 3.0 }] north_margin [format "%.2f um" $margin]

  # TOP PINS
  side_item l2 l2_* north M5
  side_item sequencer seq_* west
  side_item register_file rf_* west
  side_item walker ptw_* south
  side_item apb apb_* south

  # Each L2 pin straight above the partition pin on its net, or, for a bit
  # that the top drives itself, above the pin that it stands for (bit i of
  # partition k is bit W k + i).
  set l2_widths [dict create]
  foreach bterm [$block getBTerms] {
    if { [regexp {^(l2_[a-z_]+)(\[\d+\])?$} [$bterm getName] -> base] } {
      dict incr l2_widths $base
    }
  }
  set crooked {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^(l2_[a-z_]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index] } {
      continue
    }
    set x [lindex [dict get $pins [$bterm getName]] 2]
    set partition_x ""
    foreach iterm [[$bterm getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == "vmu_bank" } {
        set box [$iterm getBBox]
        set partition_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
    if { $partition_x == "" } {
      set width [expr { [dict get $l2_widths $base] / [llength $partitions] }]
      set bank [lindex $partitions [expr { $index / $width }] 1]
      set pin_name [expr { $width > 1 ? "$base\[[expr { $index % $width }]\]" : $base }]
      set iterm [$bank findITerm $pin_name]
      set offset 0
      if { $iterm == "NULL" } {
        # A bit that the partition does not have (the upper request id
        # bits) sits on the next M5 tracks east of the partition's bit 0.
        set iterm [$bank findITerm "$base\[0\]"]
        if { $iterm == "NULL" } {
          set iterm [$bank findITerm $base]
        }
        set offset [expr { ($index % $width) * [[[ord::get_db_tech] findLayer M5] getPitch] }]
      }
      if { $iterm != "NULL" } {
        set box [$iterm getBBox]
        set partition_x [expr { ([$box xMin] + [$box xMax]) / 2 + $offset }]
      }
    }
    if { $partition_x == "" || $partition_x != $x } {
      lappend crooked [$bterm getName]
    }
  }
  item [expr { [llength $crooked] == 0 }] l2_stubs \
    "[llength $crooked] L2 pins not straight above their partition pin [lrange $crooked 0 4]"

  # West pins below partition 0, lane k's data after lane k-1's going south.
  set partition_bottom [[lindex $partitions 0 1] getBBox]
  set above 0
  dict for {pin place} [dict merge [pins_matching seq_*] [pins_matching rf_*]] {
    if { [lindex $place 3] >= [$partition_bottom yMin] } {
      incr above
    }
  }
  item [expr { $above == 0 }] west_below_partition "$above west pins beside partition 0"
  set lane_order 1
  set previous_low ""
  for { set lane 0 } { $lane < 4 } { incr lane } {
    set ys {}
    for { set bit 0 } { $bit < 64 } { incr bit } {
      foreach bus {seq_elem rf_data} {
        set name "$bus\[[expr { 64 * $lane + $bit }]\]"
        if { [dict exists $pins $name] } {
          lappend ys [lindex [dict get $pins $name] 3]
        }
      }
    }
    if { [llength $ys] != 128 } {
      set lane_order 0
      continue
    }
    set high [tcl::mathfunc::max {*}$ys]
    set low [tcl::mathfunc::min {*}$ys]
    if { $previous_low != "" && $high >= $previous_low } {
      set lane_order 0
    }
    set previous_low $low
  }
  item $lane_order west_lanes "seq_elem and rf_data bits grouped by lane, lane 0 northmost"

  lassign [dict get $pins clk] clk_side clk_layer clk_x clk_y
  set corner [um [expr { hypot($clk_x - [$die xMin], $clk_y - [$die yMin]) }]]
  item [expr { $corner <= 5.0 }] clock_root [format "clk %.2f um from the southwest corner" $corner]
}

finish
