# Patch on the routed database that the ECO wrote, by cell swaps that keep
# every footprint and pin, so that no wire changes and the ECO's
# extraction stays exact: the level's own swaps (PATCH_EXTRA_TCL), then
# slew. The driver of each signal pin within SLEW_PATCH_MARGIN percent of
# SLEW_PATCH_LIMIT moves to a faster threshold voltage (RVT, LVT, SLVT),
# the first that brings every load of its net under that target, or the
# fastest. Last, the level's own route (PATCH_ROUTE_TCL). Writes
# 6_1_fill.odb of the patch variant.
#
# Resizing the drivers instead routed their nets and their neighbours'
# again (run R8, first attempt): the route kept the other wires, but wrote
# them back with line ends that sign-off's routing, DRC and LVS checks
# rejected across the die, and one 20-load net came back 38 ps slower
# than the wires it was sized on.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SOURCE)/6_final.spef

# LEVEL'S OWN SWAPS
foreach script [env_var_or_empty PATCH_EXTRA_TCL] {
  source $script
}

set block [ord::get_db_block]
set limit $::env(SLEW_PATCH_LIMIT)
set target [expr { $limit * (1.0 - $::env(SLEW_PATCH_MARGIN) / 100.0) }]
utl::info FLW 980 "slew limit $limit ps, target $target ps"

# PINS NEAR THE LIMIT
# The design-wide limit lowered to the target finds them. Ports and the
# partitions' pins are left out: their drivers are the port buffers and
# the partitions, which keep their cells.
proc cell_pins_over { limit } {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)\s*$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name slew] } {
      utl::error FLW 981 "unparsed slew report line: $line"
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lappend pins $name $slew
  }
  return $pins
}

proc worst_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

set pins [cell_pins_over $target]
utl::info FLW 982 "[expr { [llength $pins] / 2 }] cell pins over $target ps"

# DRIVERS
set drivers {}
foreach {name slew} $pins {
  set net [[$block findITerm $name] getNet]
  if { [$net getSigType] == "CLOCK" } {
    utl::warn FLW 983 "$name is on clock net [$net getName], left to the tree"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    utl::warn FLW 984 "$name has no cell driver"
    continue
  }
  if { [[$driver getMaster] isBlock] || [$driver isDoNotTouch] } {
    utl::warn FLW 985 "$name: driver [$driver getName] is a partition or kept as it is"
    continue
  }
  dict set drivers [$driver getName] [$net getName]
}

# THRESHOLD VOLTAGE
set swapped 0
dict for {inst_name net_name} $drivers {
  set net [$block findNet $net_name]
  set original [[[$block findInst $inst_name] getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $original -> stem flavor] } {
    utl::warn FLW 986 "$inst_name: no threshold voltage in the name $original"
    continue
  }
  set faster [lrange {R L SL} [expr { [lsearch {R L SL} $flavor] + 1 }] end]
  set before [worst_load_slew $net]
  set chosen ""
  foreach next $faster {
    if { [[ord::get_db] findMaster $stem$next] == "NULL" } {
      continue
    }
    set chosen $stem$next
    replace_cell $inst_name $chosen
    if { [worst_load_slew $net] <= $target } {
      break
    }
  }
  if { $chosen == "" } {
    utl::warn FLW 987 "$inst_name ($original): no faster threshold voltage"
    continue
  }
  set after [worst_load_slew $net]
  utl::info FLW 988 [format "%s %s -> %s: worst load slew %.1f -> %.1f ps" \
    $inst_name $original $chosen $before $after]
  incr swapped
}
utl::info FLW 989 "$swapped drivers swapped"

# CHECK
# No wire changed, so these figures are the routed ones.
set over [cell_pins_over $limit]
set_max_transition $limit [current_design]
foreach {name slew} $over {
  utl::warn FLW 979 "$name stays at $slew ps, over $limit ps"
}
report_worst_slack -max
report_worst_slack -min

# LEVEL'S OWN ROUTE
# Nets that the level routes again after the swaps (PATCH_ROUTE_TCL); the
# figures above are those of the wires before it.
foreach script [env_var_or_empty PATCH_ROUTE_TCL] {
  source $script
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
