# Scan chains stitched in placement order after global placement. Each chain
# holds the flops of one clock, so no chain needs a lockup latch. SDFH has
# only QN, so every stage inverts.

set block [ord::get_db_block]
set first_port $::env(SCAN_FIRST_CHAIN)
set chain_count $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND)]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop: through clock gates, buffers and inverters.
proc clock_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The tie and buffer that held a scan output low go with it.
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver $iterm
  }
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
      return
    }
    set upstream {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $upstream {
      remove_unloaded $input_net
    }
  }
  odb::dbNet_destroy $net
}

# FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root == "" } {
    utl::error FLW 912 "no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}

# CHAINS FOR EACH CLOCK
# Chains go to the clocks in proportion to their flops, at least one each.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set roots [lsort [dict keys $domains]]
set shares {}
set given 0
foreach root $roots {
  set share [expr { max(1, int(double([llength [dict get $domains $root]]) / $total * $chain_count)) }]
  dict set shares $root $share
  incr given $share
}
set largest [lindex [lsort -command {apply {{a b} {
  upvar domains domains
  expr { [llength [dict get $domains $b]] - [llength [dict get $domains $a]] }
}}} $roots] 0]
dict incr shares $largest [expr { $chain_count - $given }]

# PLACEMENT ORDER
# Horizontal bands, walked east and west in turn.
proc serpentine { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { lindex $item 2 }]
}

# The synchronizer's first stage is its only register named meta.
proc is_sync_first_stage { inst } {
  regexp {(^|/)meta[^/]*$} [$inst getName]
}

# STITCH
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain $first_port
foreach root $roots {
  set ordered [serpentine [dict get $domains $root] $band]
  set pieces [dict get $shares $root]
  set length [expr { int(ceil(double([llength $ordered]) / $pieces)) }]
  for { set piece 0 } { $piece < $pieces } { incr piece } {
    set members [lrange $ordered [expr { $piece * $length }] [expr { ($piece + 1) * $length - 1 }]]

    # A chain must not end on a synchronizer's first stage.
    if { [is_sync_first_stage [lindex $members end]] } {
      set index [lindex [lsearch -all -not -regexp [lmap inst $members { $inst getName }] {(^|/)meta[^/]*$}] end]
      set swap [lindex $members $index]
      lset members $index [lindex $members end]
      lset members end $swap
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $previous
      }
    }
    # The port gets a buffer of its own, apart from the logic on the net.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block scan_out_net$chain]
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    if { $old_net != "NULL" } {
      remove_unloaded $old_net
    }

    puts $report "chain $chain clock $root length [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 913 "scan chain $chain: [llength $members] flops on $root"
    incr chain
  }
}
close $report

if { $chain != $first_port + $chain_count } {
  utl::error FLW 914 "stitched [expr { $chain - $first_port }] chains, planned $chain_count"
}
