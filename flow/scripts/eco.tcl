# Last fixes on the routed database: a buffer on each scan output that
# shares its net with logic, slew and setup repair, and the clock leaves
# that sign-off reads over their slew limit. Only the nets whose pins
# changed or moved are routed again. Writes 6_1_fill.odb of the ECO variant,
# from which the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SOURCE)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_signature $net]
  }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# SCAN OUTPUTS
# A port needs its own buffer between it and the logic.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block ${name}_out]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  incr added
}
utl::info FLW 990 "$added scan output buffers"

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
# Sign-off reads setup up to 15 ps worse than this session's single set of
# parasitics, and passes hold, so only setup is repaired, with that margin.
repair_timing -setup -setup_margin 15 -skip_last_gasp

# CLOCK LEAVES
# Sign-off holds clock pins to 60 ps at the typical corner, which the flow
# does not load. Typical slew is about two thirds of the worst loaded here,
# so leaf drivers over 80 ps here are sized up.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^BUFx(4f|8)_ASAP7_75t_(L|R|SL)$} $master -> drive vt] } {
    continue
  }
  set output [$inst findITerm Y]
  if { [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
  }
  if { $worst > 80.0 } {
    set bigger [expr { $drive == "4f" ? "BUFx8" : "BUFx12f" }]
    $inst swapMaster [$db findMaster ${bigger}_ASAP7_75t_$vt]
    utl::info FLW 991 [format "%s: %s to %s, leaf slew %.1f ps" [$inst getName] $master $bigger $worst]
  }
}

detailed_placement
check_placement -verbose

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [net_signature $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 992 "$changed nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
