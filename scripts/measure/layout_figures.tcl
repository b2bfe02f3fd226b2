set failures {}
set lines {}

proc say { text } {
  global lines
  lappend lines $text
  puts $text
}

proc item { ok name detail } {
  global failures
  if { !$ok } {
    lappend failures $name
  }
  say "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
}

proc finish { } {
  global failures lines
  say "RESULT [expr { [llength $failures] ? "FAIL ([join $failures {, }])" : "PASS" }]"
  if { [info exists ::env(REPORT)] && $::env(REPORT) != "" } {
    file mkdir [file dirname $::env(REPORT)]
    set out [open $::env(REPORT) w]
    puts $out [join $lines "\n"]
    close $out
  }
  exit [expr { [llength $failures] ? 1 : 0 }]
}

proc stop { name detail } {
  item 0 $name $detail
  finish
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    stop settings "$name is not set"
  }
  return $default
}

# SETTINGS
set level [setting LEVEL]
set db_file [setting DB]
set utilization_limit [setting UTILIZATION_LIMIT_PCT]
set slvt_limit [setting SLVT_LIMIT_PCT 35]
set channel_limit [setting CHANNEL_LIMIT_UM 12]
set partition_master [setting PARTITION_MASTER vmu_bank]
set partition_count [setting PARTITION_COUNT 4]
if { $level ni {vmu_bank gyor_vmu} } {
  stop settings "LEVEL is $level, not vmu_bank or gyor_vmu"
}

say "Layout figures of $level from $db_file"
if { ![file readable $db_file] } {
  stop database "cannot read $db_file"
}
if { [catch { read_db $db_file } message] } {
  stop database "$db_file: $message"
}
set block [ord::get_db_block]
if { [$block getName] != $level } {
  stop database "the database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc area { box } {
  return [expr { [um [$box dx]] * [um [$box dy]] }]
}

# CLASSES
# Fill and decap are never counted. Taps count with the cells, as the
# floorplan was sized. Macros and partitions count by their footprint.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set uncounted 0
set macros {}
set vt_counts [dict create L 0 R 0 SL 0]
set unknown_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set footprint [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $footprint }]
    lappend macros $inst
  } elseif { $type == "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name] } {
    incr uncounted
  } elseif { $type == "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    incr taps
    set tap_area [expr { $tap_area + $footprint }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $footprint }]
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
      dict incr vt_counts $vt
    } else {
      lappend unknown_vt $name
    }
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [area $core]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

say ""
say "UTILIZATION"
say [format "die                %10.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
say [format "core               %10.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
say [format "standard cells     %10.1f um2 in %d cells" $cell_area $cells]
say [format "taps               %10.1f um2 in %d cells" $tap_area $taps]
say [format "macros             %10.1f um2 in %d instances" $macro_area [llength $macros]]
say [format "fill and decap     %10d cells, not counted" $uncounted]
say [format "utilization        %10.2f%%" $utilization]
item [expr { $utilization <= $utilization_limit }] utilization \
  [format "%.2f%% of the core, limit %s%%" $utilization $utilization_limit]

# SLVT SHARE
# Every counted cell but the taps, by instance count.
set total [expr { [dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL] }]
set slvt [expr { $total ? 100.0 * [dict get $vt_counts SL] / $total : 0.0 }]
say ""
say "THRESHOLD VOLTAGE"
say [format "LVT %d, RVT %d, SLVT %d of %d cells" [dict get $vt_counts L] [dict get $vt_counts R] \
  [dict get $vt_counts SL] $total]
item [expr { [llength $unknown_vt] == 0 }] vt_names \
  "[llength $unknown_vt] cells without an ASAP7 flavour in their name[expr { [llength $unknown_vt] ? {: } : {} }][join [lrange [lsort -unique $unknown_vt] 0 4] {, }]"
item [expr { $total > 0 && $slvt <= $slvt_limit }] slvt_share \
  [format "%.1f%% of the cells, limit %s%%" $slvt $slvt_limit]

# PARTITION CHANNELS
if { $level == "gyor_vmu" } {
  say ""
  say "PARTITIONS"
  set row {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] == $partition_master } {
      lappend row [list [[$macro getBBox] xMin] $macro]
    }
  }
  set row [lsort -integer -index 0 $row]
  item [expr { [llength $row] == $partition_count }] partitions \
    "[llength $row] $partition_master instances, $partition_count planned"
  foreach entry $row {
    set macro [lindex $entry 1]
    set box [$macro getBBox]
    set inside [expr { [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
                       [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax] }]
    item $inside inside/[$macro getName] [format "%.3f, %.3f to %.3f, %.3f um" [um [$box xMin]] \
      [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set west [lindex $row $index-1 1]
    set east [lindex $row $index 1]
    set channel [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
    set level_row [expr { [[$east getBBox] yMin] == [[$west getBBox] yMin] }]
    item [expr { $channel > 0 && $channel <= $channel_limit && $level_row }] \
      channel/[$west getName]-[$east getName] \
      [format "%.3f um, limit %s um%s" $channel $channel_limit \
        [expr { $level_row ? "" : ", not in one row" }]]
  }
}

finish
