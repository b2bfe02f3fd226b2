set failures {}
set lines {}

# 1010: clk and pclk have no common period within OpenSTA's search. Every
# path between them is bounded by set_max_delay, which does not use it.
set harmless {1010}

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
  global failures lines log
  # Any message of the reader or the timer means an input was not taken
  # as written.
  if { [info exists log] } {
    log_end
    set messages {}
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if { ![regexp {^(Warning|Error)} $line] } {
        continue
      }
      if { [regexp {^Warning (\d+):} $line -> id] && $id in $::harmless } {
        continue
      }
      lappend messages $line
    }
    close $handle
    unset log
    item [expr { [llength $messages] == 0 }] messages \
      "[llength $messages] warnings or errors from OpenSTA[expr { [llength $messages] ? {, first: } : {} }][lindex $messages 0]"
  }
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

proc progress { step } {
  puts "-- [clock format [clock seconds] -format %T] $step"
}

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

# SETTINGS
set corner [setting CORNER]
set mode [setting MODE]
set sdc [setting SDC]
set libs [setting LIBS]
set bank_netlist [setting BANK_NETLIST]
set top_netlist [setting TOP_NETLIST]
set bank_spef [setting BANK_SPEF]
set top_spef [setting TOP_SPEF]
set allowed [setting ALLOWED_NEGATIVE_PS 0]
set insertion_limit [setting INSERTION_LIMIT_PS 595]
set skew_limit [setting SKEW_LIMIT_PS 100]
set path_count [setting PATHS 10]
set partitions [setting PARTITIONS "u_bank0 u_bank1 u_bank2 u_bank3"]
set tree_built [setting CLOCK_TREE_BUILT 1]

set log [setting LOG]
file mkdir [file dirname $log]
log_begin $log

say "Flat timing of gyor_vmu, partitions as logic: corner $corner, mode $mode"
say "top netlist    $top_netlist"
say "bank netlist   $bank_netlist"
say "top SPEF       $top_spef"
say "bank SPEF      $bank_spef (read once for each of $partitions)"
say "constraints    $sdc, with ::clock_tree_built $tree_built"
say ""

foreach file [concat $libs $bank_netlist $top_netlist $bank_spef $top_spef $sdc] {
  if { ![file readable $file] } {
    stop inputs "cannot read $file"
  }
}

progress "libraries"
# LIBRARIES AND NETLISTS
# The kit's Liberty has timing groups on output ports, which OpenSTA
# reports and ignores, as the platform's own suppression file does.
suppress_msg 1212
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    stop liberty "$lib: $message"
  }
}
if { [llength [get_lib_cells -quiet */vmu_bank]] } {
  stop liberty "a Liberty view of vmu_bank is loaded, so the partitions would not be timed as logic"
}
foreach netlist [list $bank_netlist $top_netlist] {
  if { [catch { read_verilog $netlist } message] } {
    stop netlist "$netlist: $message"
  }
}
if { [catch { link_design -no_black_boxes gyor_vmu } linked] || $linked != 1 } {
  stop link "gyor_vmu does not link without black boxes"
}

foreach name $partitions {
  set cell [get_cells -quiet $name]
  if { [llength $cell] != 1 || [get_property $cell ref_name] != "vmu_bank" ||
       ![get_property $cell is_hierarchical] } {
    stop partitions "$name is missing or is not a vmu_bank module"
  }
}
set copies [llength [get_cells -quiet -filter "ref_name == vmu_bank" *]]
item [expr { $copies == [llength $partitions] }] partitions \
  "$copies vmu_bank copies in the top, each linked to the partition's netlist"
set leaves [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
say "instances      $leaves leaf cells"

progress "parasitics"
# PARASITICS
if { [catch { read_spef $top_spef } message] } {
  stop parasitics "$top_spef: $message"
}
foreach name $partitions {
  if { [catch { read_spef -path $name $bank_spef } message] } {
    stop parasitics "$bank_spef for $name: $message"
  }
}

# Drivers without parasitics are allowed only where nothing is loaded: the
# tree's dummy loads, the open scan inputs and the spare macro outputs.
# The search stops at 20 loaded ones, because on a wrong SPEF it takes
# longer than the timing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded {}
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { $name == "" || $section == "" } {
    continue
  }
  incr unannotated
  if { [llength $loaded] >= 20 } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    lappend loaded "$name (not found)"
    continue
  }
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set other [$connected next]
    if { $other != $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      lappend loaded "$name ($section)"
      break
    }
  }
  $connected finish
}
set shown [expr { [llength $loaded] < 20 ? [llength $loaded] : "20 or more" }]
item [expr { [llength $loaded] == 0 }] parasitics \
  "$unannotated drivers without parasitics, $shown of them loaded[expr { [llength $loaded] ? {: } : {} }][join [lrange $loaded 0 4] {, }]"

progress "constraints"
# CONSTRAINTS
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built $tree_built
if { [catch { read_sdc $sdc } message] } {
  stop constraints "$sdc: $message"
}
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# The bank's macros have typical views only. The top's SDC derates its own
# TLB macro, and the bank's SDC, not read here, derates the bank's macros.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]
if { [llength $memories] } {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

progress "slack"
# SLACK
say ""
say "SLACK"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
say "setup  WNS [ps $setup] ps  TNS [ps $setup_tns] ps"
say "hold   WNS [ps $hold] ps  TNS [ps $hold_tns] ps"

foreach {kind delay} {setup max hold min} {
  say ""
  say "WORST [string toupper $kind] PATHS, ONE PER ENDPOINT"
  set paths [find_timing_paths -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    say [format "%9.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set floor [expr { 0.0 - $allowed * 1e-12 }]
item [expr { $setup >= $floor }] setup "WNS [ps $setup] ps, allowed down to [ps $floor] ps"
item [expr { $hold >= $floor }] hold "WNS [ps $hold] ps, allowed down to [ps $floor] ps"

progress "clock arrival"
# CLOCK ARRIVAL
# Latency of the active edge at every flop's clock pin, from the clock
# port through both levels' trees. Macros are not flops and stay out.
proc active_edge { cell } {
  global edges
  if { ![info exists edges($cell)] } {
    set edges($cell) ""
    foreach arc_set [[get_lib_cells $cell] timing_arc_sets] {
      if { [$arc_set role] == "Reg Clk to Q" } {
        set edges($cell) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $edges($cell)
}

proc pin_group { name } {
  global partitions
  foreach partition $partitions {
    if { [string match $partition/* $name] } {
      return $partition
    }
  }
  return top
}

# {clock {early late}} at the pin's active edge.
proc pin_latencies { pin } {
  global ideal
  set edge [active_edge [get_full_name [get_lib_cells -of_objects [$pin instance]]]]
  set found {}
  if { $edge == "" } {
    return $found
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set iterator [$vertex path_iterator $edge $side]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind] } {
        continue
      }
      if { $kind == "ideal" } {
        incr ideal
      }
      set source_edge [expr { $mark == "^" ? "rise" : "fall" }]
      set latency [expr { [$path arrival] - [[sta::find_clock $clock] time $source_edge] }]
      if { ![dict exists $found $clock] } {
        dict set found $clock [list $latency $latency]
      }
      lassign [dict get $found $clock] early late
      if { $side == "min" } {
        set early [expr { min($early, $latency) }]
      } else {
        set late [expr { max($late, $latency) }]
      }
      dict set found $clock [list $early $late]
    }
    $iterator finish
  }
  return $found
}

if { $mode == "func" && $tree_built } {
  set unclocked {}
  set ideal 0
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [get_lib_cells -of_objects [$pin instance]] is_memory] } {
      continue
    }
    set name [get_full_name $pin]
    set latencies [pin_latencies $pin]
    if { [dict size $latencies] == 0 } {
      lappend unclocked $name
    }
    dict for {clock times} $latencies {
      dict lappend flops $clock [list {*}$times $name [pin_group $name]]
    }
  }

  say ""
  say "CLOCK ARRIVAL AT FLOPS, LATE (EARLY IN PARENTHESES), WITH THE SDC'S DERATES"
  say [format "%-6s %-8s %7s %22s %22s %10s" clock group flops "min ps" "max ps" "spread ps"]
  foreach clock [lsort [dict keys $flops]] {
    set all [lsort -real -index 1 [dict get $flops $clock]]
    foreach group [concat top $partitions all] {
      set members [expr { $group == "all" ? $all : [lsearch -all -inline -exact -index 3 $all $group] }]
      if { [llength $members] == 0 } {
        continue
      }
      set early_values [lmap member $members { lindex $member 0 }]
      set low [lindex $members 0 1]
      set high [lindex $members end 1]
      say [format "%-6s %-8s %7d %10s (%8s) %10s (%8s) %10s" $clock $group [llength $members] \
        [ps $low] [ps [tcl::mathfunc::min {*}$early_values]] [ps $high] \
        [ps [tcl::mathfunc::max {*}$early_values]] [ps [expr { $high - $low }]]]
    }
    say "       earliest [lindex $all 0 2]"
    say "       latest   [lindex $all end 2]"
    set figures($clock) [list [lindex $all end 1] [expr { [lindex $all end 1] - [lindex $all 0 1] }] [llength $all]]

    # The SDC takes its reference from every register of the clock that it
    # sees, here the partitions' flops and the macros too.
    if { [array exists ::clock_arrival::chosen] } {
      foreach key [array names ::clock_arrival::chosen $clock,*] {
        set reference [pin_latencies $::clock_arrival::chosen($key)]
        if { ![dict exists $reference $clock] } {
          continue
        }
        set top_flops [lsearch -all -inline -exact -index 3 $all top]
        set mean 0.0
        foreach member $top_flops {
          set mean [expr { $mean + ([lindex $member 0] + [lindex $member 1]) / 2.0 }]
        }
        set mean [expr { $mean / max(1, [llength $top_flops]) }]
        set middle [expr { ([lindex [dict get $reference $clock] 0] + [lindex [dict get $reference $clock] 1]) / 2.0 }]
        say "       port budgets count from [string range $key [string length $clock,] end] at [ps $middle] ps,"
        say "       the mean over the top's own flops is [ps $mean] ps"
      }
    }
  }
  say ""

  item [expr { [llength $unclocked] == 0 }] clocked_flops \
    "[llength $unclocked] flops reached by no clock[expr { [llength $unclocked] ? {: } : {} }][join [lrange $unclocked 0 4] {, }]"
  item [expr { $ideal == 0 }] propagated "$ideal ideal clock arrivals at flops"
  if { [info exists figures(clk)] } {
    lassign $figures(clk) insertion skew count
    item [expr { $insertion * 1e12 <= $insertion_limit }] insertion \
      "clk [ps $insertion] ps at the latest of $count flops, limit $insertion_limit ps"
    item [expr { $skew * 1e12 <= $skew_limit }] skew \
      "clk [ps $skew] ps between the earliest and the latest flop, limit $skew_limit ps"
  } else {
    item 0 insertion "clk reaches no flop"
  }
  if { [info exists figures(pclk)] } {
    lassign $figures(pclk) insertion skew count
    say "note: pclk [ps $insertion] ps insertion and [ps $skew] ps skew over $count flops, reported only"
  }
} elseif { $mode == "func" } {
  say ""
  item 0 clock_arrival "not measured, because the clocks are ideal"
} else {
  say ""
  say "note: clock arrival is measured in the functional mode only. With scan_en held at 1"
  say "      OpenSTA passes no edge through the clock gates, so their flops are untimed here."
}

finish
