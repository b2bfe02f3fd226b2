# Last fixes on the routed database: a buffer on each scan output that
# shares its net with logic, no chain ending on a synchronizer's first
# stage, a clock buffer of its own for each SRAM, and
# slew and setup repair. Only the nets whose pins changed or moved are
# routed again. Writes 6_1_fill.odb of the ECO variant, from which the
# flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
# The functional mode as sign-off times it: scan_en held at 0, and the
# scan inputs timed to each chain's first SI pin.
unset -nocomplain ::env(SCAN_EN_FREE)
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
  # The net keeps the logic and must not keep the port's name, which the
  # netlist writer would join to the port again.
  if { [$net getName] == [$bterm getName] } {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_logic"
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

# SCAN CHAIN ENDS
# A chain that ends on a synchronizer's first stage takes its last other
# flop to the end. Three pins move, and any hold buffers stay on their
# paths. The listing follows.
proc sync_first_stage { name } {
  regexp {(^|/)meta[^/]*$} $name
}

set listing [open $::env(ECO_SOURCE)/scan_chains.txt]
set chains {}
set order {}
foreach line [split [read $listing] "\n"] {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    lappend order $chain
    dict set chains $chain [list $line]
  } elseif { [regexp {^  (\S.*)$} $line -> flop] } {
    dict lappend chains $chain $flop
  }
}
close $listing
foreach chain $order {
  set entry [dict get $chains $chain]
  set flops [lrange $entry 1 end]
  if { ![sync_first_stage [lindex $flops end]] } {
    continue
  }
  set keep [lindex [lsearch -all -not -regexp $flops {(^|/)meta[^/]*$}] end]
  set moved_name [lindex $flops $keep]
  set next_name [lindex $flops [expr { $keep + 1 }]]
  set moved [$block findInst $moved_name]
  set next [$block findInst $next_name]
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set out_buffer [$iterm getInst]
    }
  }
  set out_pin [$out_buffer findITerm A]
  set moved_in [[$moved findITerm SI] getNet]
  set next_in [[$next findITerm SI] getNet]
  set tail_net [$out_pin getNet]
  foreach {pin net} [list [$next findITerm SI] $moved_in [$moved findITerm SI] $tail_net $out_pin $next_in] {
    $pin disconnect
    $pin connect $net
  }
  set reordered [concat [lreplace $flops $keep $keep] [list $moved_name]]
  dict set chains $chain [concat [list [lindex $entry 0]] $reordered]
  utl::info FLW 993 "chain $chain now ends on $moved_name"
}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $order {
  set entry [dict get $chains $chain]
  puts $listing [lindex $entry 0]
  foreach flop [lrange $entry 1 end] {
    puts $listing "  $flop"
  }
}
close $listing

# SRAM CLOCKS
# An SRAM's clock pin on a register leaf slows that leaf's edge past the
# 60 ps that sign-off allows at the typical corner (60.9 ps on R1). Each
# SRAM gets a buffer of its own beside its leaf's driver, fed from the
# driver's input, so that it keeps its arrival and the leaf loses its load.
set clock_master [$db findMaster BUFx4f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  # Trees built since the clock scripts give each SRAM its own buffer.
  if { [llength [$leaf getITerms]] == 2 } {
    continue
  }
  set name "[$driver getName]_sram"
  set buffer [odb::dbInst_create $block $clock_master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set sram_net [odb::dbNet_create $block ${name}_out]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin disconnect
  $clock_pin connect $sram_net
  utl::info FLW 991 "[$inst getName]: own clock buffer beside [$driver getName]"
}

# LEVEL'S OWN EDITS
foreach script [env_var_or_empty ECO_EXTRA_TCL] {
  source $script
}

# EARLY CLOCKS
# Each register listed in ECO_EARLY_CLOCK moves its clock pin from its
# leaf to the leaf driver's input, a buffer earlier, which gives its
# outgoing paths that much more time. Its incoming paths lose the same.
foreach name [env_var_or_empty ECO_EARLY_CLOCK] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 994 "no register $name for an earlier clock"
  }
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 995 "$name has no buffer as its clock leaf driver"
  }
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  utl::info FLW 996 "$name clocked ahead of [$driver getName]"
}

# CLOCK BUFFERS
# Repair leaves the balanced tree alone.
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    # Not the clock gates: a dont_touch gate's SE pin stops repair of the
    # scan enable net (RSZ-3006 at global routing on the partition).
    if { [$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# REPAIR
# On the routed nets' extracted parasitics, not placement estimates, which
# read a slew of 341 ps at sign-off (run R4) as under the limit.
repair_design -slew_margin 15 -cap_margin 10
# Sign-off read setup up to 15 ps worse than this session's single set of
# parasitics (run R3), so setup is repaired with that margin. Hold is
# repaired only where an earlier clock took it below zero.
repair_timing -setup -setup_margin 15 -skip_last_gasp
if { [env_var_exists_and_non_empty ECO_EARLY_CLOCK] } {
  repair_timing -hold -hold_margin 5 -skip_last_gasp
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

# OR_SEED and OR_K reach this route as they reach the flow's detailed
# route (OR_K, a fraction of nets swapped in each worker's order; 0 swaps none).
set eco_route_args {}
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend eco_route_args -or_seed $::env(OR_SEED)
}
if { [env_var_exists_and_non_empty OR_K] } {
  lappend eco_route_args -or_k $::env(OR_K)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 {*}$eco_route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
