# Trim on the routed database that the patch wrote, by cell swaps that
# keep every footprint and pin, so that no wire changes: the patch's own
# route of the ruled nets moves the clock wires, so that its extraction,
# not the ECO's, is the one to trim on. Two steps:
#
# CLOCK: each buffer that clock_leaves.tcl gave far registers of their
# own (name ending in _far) takes the threshold voltage (RVT, LVT, SLVT)
# that puts those registers' mean clock arrival at the slow corner nearest
# the mean arrival over the top's registers of the same clock. On R15 that
# buffer, fed from its driver's input, clocked partition 1's reset register
# 34 ps before the mean and made it the earliest flop of the flat skew.
#
# HOLD: each path under TRIM_HOLD_TARGET_PS of hold slack at the fast
# corner slows its launching register, then its data cells from the
# capture end, by one threshold voltage step, and keeps the swap only if
# the path gains, no pin of the cell loses setup slack below
# TRIM_SETUP_FLOOR_PS or hold slack below the target, and no load of its
# outputs passes TRIM_SLEW_TARGET_PS.
#
# Writes 6_1_fill.odb of the trim variant.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The patch's final report extracted this SPEF from its routed wires; its
# slack there equals sign-off's within 0.1 ps on R15.
read_spef $::env(ECO_SOURCE)/6_final.spef

set block [ord::get_db_block]
set db [ord::get_db]
set hold_target $::env(TRIM_HOLD_TARGET_PS)
set setup_floor $::env(TRIM_SETUP_FLOOR_PS)
set slew_target $::env(TRIM_SLEW_TARGET_PS)
set flavors {R L SL}

proc vt_stem { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor] } {
    return [list $stem $flavor]
  }
  return {}
}

# STA names here; the database escapes some characters in its own.
proc odb_inst_of { name } {
  set inst [sta::find_instance $name]
  if { $inst == "NULL" || $inst == "" } {
    return "NULL"
  }
  return [sta::sta_to_db_inst $inst]
}

proc swap_master { name master_name } {
  set inst [odb_inst_of $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master_name
  $inst setDoNotTouch $kept
}

# {clock arrival} of a register's clock pin: late arrival at the slow corner.
proc clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock] } {
    return {}
  }
  return [list $clock [sta::time_sta_ui [$path arrival]]]
}

proc register_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_arrivals { pins } {
  # Arrivals are read from the timing graph, which a swap leaves stale.
  sta::find_timing_cmd 1
  set sums {}
  foreach pin $pins {
    set found [clock_arrival $pin]
    if { $found == {} } {
      continue
    }
    lassign $found clock arrival
    dict update sums $clock entry {
      lassign [expr { [info exists entry] ? $entry : {0.0 0} }] sum count
      set entry [list [expr { $sum + $arrival }] [expr { $count + 1 }]]
    }
  }
  set means {}
  dict for {clock entry} $sums {
    lassign $entry sum count
    dict set means $clock [expr { $sum / $count }]
  }
  return $means
}

# CLOCK
set all_clock_pins [register_clock_pins]
foreach inst [$block getInsts] {
  if { ![string match *_far [$inst getName]] || [$inst getMaster] == "NULL" } {
    continue
  }
  set name [get_full_name [sta::find_instance [$inst getName]]]
  set stem_flavor [vt_stem [[$inst getMaster] getName]]
  if { $stem_flavor == {} } {
    utl::error FLW 925 "$name: no threshold voltage in [[$inst getMaster] getName]"
  }
  lassign $stem_flavor stem original
  set far_pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      lappend far_pins [get_pins [$iterm getName]]
    }
  }
  if { [llength $far_pins] == 0 } {
    utl::error FLW 926 "$name clocks no register"
  }
  set best ""
  set best_gap ""
  set report {}
  foreach flavor $flavors {
    if { [$db findMaster $stem$flavor] == "NULL" } {
      continue
    }
    swap_master $name $stem$flavor
    set means [mean_arrivals $all_clock_pins]
    set own [mean_arrivals $far_pins]
    if { [dict size $own] != 1 } {
      utl::error FLW 927 "$name clocks registers of [dict size $own] clocks"
    }
    set clock [lindex [dict keys $own] 0]
    set gap [expr { [dict get $own $clock] - [dict get $means $clock] }]
    lappend report [format "%s %.1f ps" $flavor $gap]
    if { $best == "" || abs($gap) < abs($best_gap) } {
      set best $flavor
      set best_gap $gap
    }
  }
  swap_master $name $stem$best
  utl::info FLW 928 [format "%s (%d registers of %s): %s%s, arrival against the mean: %s" \
    $name [llength $far_pins] $clock $stem $best [join $report {, }]]
}

# HOLD
proc pin_slacks { inst_name } {
  set slacks {}
  foreach pin [get_pins -quiet $inst_name/*] {
    set direction [get_property $pin direction]
    if { $direction != "input" && $direction != "output" } {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    # Unconstrained pins read as no slack at all.
    if { ![string is double -strict $setup] || ![string is double -strict $hold] } {
      continue
    }
    dict set slacks [get_full_name $pin] [list $setup $hold]
  }
  return $slacks
}

proc worst_output_slew { inst_name } {
  set worst 0.0
  foreach pin [get_pins -quiet $inst_name/*] {
    if { [get_property $pin direction] != "output" } {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        set slew [get_property $other slew_max]
        if { [string is double -strict $slew] && $slew > $worst } {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Registers and data cells of the path: the launching register first,
# then the data cells from the capture end. The path's pins start with
# the launching clock's tree, which stays as it is, as do the clock
# gates, the port buffers and the partitions.
proc hold_candidates { path } {
  # The path's pins run from the endpoint back to the clock source.
  set insts {}
  foreach pin [lreverse [$path pins]] {
    set inst [$pin instance]
    if { $inst == "NULL" || $inst == "" } {
      lappend insts ""
      continue
    }
    lappend insts [get_full_name $inst]
  }
  set masters {}
  foreach name $insts {
    set odb_inst [expr { $name == "" ? "NULL" : [odb_inst_of $name] }]
    lappend masters [expr { $odb_inst == "NULL" ? "" : [[$odb_inst getMaster] getName] }]
  }
  # The launching register is the first register on the path, unless that
  # is the capturing one (a path from a port).
  set start 0
  set first [lsearch -glob $masters SDF*]
  if { $first >= 0 && $first < [llength $insts] - 1 &&
       [lindex $insts $first] != [lindex $insts end] } {
    set start $first
  }
  set launch {}
  set data {}
  for { set i $start } { $i < [llength $insts] } { incr i } {
    set name [lindex $insts $i]
    set master [lindex $masters $i]
    if { $name == "" || $master == "" || $name == [lindex $insts end] ||
         $name in $launch || $name in $data } {
      continue
    }
    set odb_inst [odb_inst_of $name]
    if { [[$odb_inst getMaster] isBlock] || [string match ICG* $master] ||
         [string match clk* $name] || [string match port_* $name] } {
      continue
    }
    if { $i == $start && [string match SDF* $master] } {
      lappend launch $name
    } else {
      lappend data $name
    }
  }
  return [concat $launch [lreverse $data]]
}

set swapped 0
set tried {}
for { set pass 1 } { $pass <= 10 } { incr pass } {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target]
  if { [llength $ends] == 0 } {
    break
  }
  # A swap frees the path objects, so each path is read first.
  set work {}
  foreach end $ends {
    lappend work [list [get_full_name [$end pin]] [hold_candidates [$end path]]]
  }
  set path_count [llength $ends]
  unset ends
  set pass_swaps 0
  foreach entry $work {
    lassign $entry end_pin candidates
    foreach name $candidates {
      if { [get_property [get_pins $end_pin] slack_min] >= $hold_target } {
        break
      }
      if { [dict exists $tried $name] } {
        continue
      }
      dict set tried $name 1
      set master [[[odb_inst_of $name] getMaster] getName]
      set stem_flavor [vt_stem $master]
      if { $stem_flavor == {} } {
        continue
      }
      lassign $stem_flavor stem flavor
      set index [lsearch -exact $flavors $flavor]
      if { $index == 0 || [$db findMaster $stem[lindex $flavors [expr { $index - 1 }]]] == "NULL" } {
        continue
      }
      set slower $stem[lindex $flavors [expr { $index - 1 }]]
      set end_before [get_property [get_pins $end_pin] slack_min]
      set before [pin_slacks $name]
      set slew_before [worst_output_slew $name]
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      swap_master $name $slower
      set end_after [get_property [get_pins $end_pin] slack_min]
      set keep [expr { $end_after > $end_before }]
      set why ""
      dict for {pin_name slacks} [pin_slacks $name] {
        if { ![dict exists $before $pin_name] } {
          continue
        }
        lassign [dict get $before $pin_name] setup_old hold_old
        lassign $slacks setup_new hold_new
        if { $setup_new < min($setup_old, $setup_floor) } {
          set keep 0
          set why "setup at $pin_name [format %.1f $setup_new] ps"
        }
        if { $pin_name != $end_pin && $hold_new < min($hold_old, $hold_target) } {
          set keep 0
          set why "hold at $pin_name [format %.1f $hold_new] ps"
        }
      }
      set slew_after [worst_output_slew $name]
      if { $slew_after > max($slew_before, $slew_target) } {
        set keep 0
        set why [format "slew %.1f ps" $slew_after]
      }
      if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < min($setup_before, $setup_floor) } {
        set keep 0
        set why "worst setup"
      }
      if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_before } {
        set keep 0
        set why "worst hold"
      }
      if { $keep } {
        utl::info FLW 929 [format "%s %s -> %s: %s hold %.1f -> %.1f ps" \
          $name $master $slower $end_pin $end_before $end_after]
        incr swapped
        incr pass_swaps
      } else {
        swap_master $name $master
        utl::info FLW 935 "$name kept as $master for $end_pin: [expr { $why == {} ? {no gain} : $why }]"
      }
    }
  }
  utl::info FLW 936 [format "hold pass %d: %d paths under %s ps, %d swaps, worst hold now %.1f ps" \
    $pass $path_count $hold_target $pass_swaps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if { $pass_swaps == 0 } {
    break
  }
}
utl::info FLW 937 "$swapped cells to a slower threshold voltage for hold"

# CHECK
# No wire changed, so these figures are the routed ones.
report_worst_slack -max
report_worst_slack -min
set_max_transition $::env(SLEW_PATCH_LIMIT) [current_design]
report_check_types -max_slew -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
