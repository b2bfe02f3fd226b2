# The tree builder takes clock gates for macros and balances their tree
# against the register tree only coarsely, so each gate's registers arrive
# apart from the ungated ones. Each early gate gets delay buffers ahead of
# its clock pin, and each late gate moves one buffer up the tree, a pass at
# a time, until its registers' mean arrival lies within the tolerance of
# the ungated registers' mean.

proc clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# The clock gate behind a register ("" for none) and the clock port at the
# root of its tree.
proc gate_of { net } {
  set gate ""
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      if { $gate == "" } {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $gate ""]
}

proc balance_gates { clock_port tolerance max_passes } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

  # GROUPS
  set groups {}
  set gate_of_net {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set net_name [$net getName]
    if { ![dict exists $gate_of_net $net_name] } {
      dict set gate_of_net $net_name [gate_of $net]
    }
    lassign [dict get $gate_of_net $net_name] gate root
    if { $root == $clock_port } {
      dict lappend groups $gate "[$inst getName]/CLK"
    }
  }
  if { ![dict exists $groups ""] } {
    utl::error FLW 980 "no ungated registers on $clock_port"
  }

  set added 0
  for { set pass 1 } { $pass <= $max_passes } { incr pass } {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set means {}
    dict for {gate pins} $groups {
      set sum 0.0
      foreach pin $pins {
        set sum [expr { $sum + [clock_arrival [get_pins $pin]] }]
      }
      dict set means $gate [expr { $sum / [llength $pins] }]
    }
    set target [dict get $means ""]
    set early [dict filter $means script {gate mean} { expr { $gate != "" && $target - $mean > $tolerance } }]
    set late [dict filter $means script {gate mean} { expr { $gate != "" && $mean - $target > $tolerance } }]
    utl::info FLW 981 [format "pass %d: ungated at %.1f ps, gates from %.1f to %.1f ps, %d early, %d late" \
      $pass $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      [dict size $early] [dict size $late]]
    if { [dict size $early] + [dict size $late] == 0 } {
      break
    }
    set moved 0
    dict for {gate mean} $late {
      set clock_pin [[$block findInst $gate] findITerm CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set upper_net [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper_net
      incr moved
    }
    if { [dict size $early] == 0 && $moved == 0 } {
      break
    }
    dict for {gate mean} $early {
      set gate_inst [$block findInst $gate]
      set clock_pin [$gate_inst findITerm CLK]
      set name [string map {/ _} $gate]_delay$pass
      set delay [odb::dbInst_create $block $delay_master $name]
      $delay setLocation {*}[$gate_inst getLocation]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect [$clock_pin getNet]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      incr added
    }
  }
  global_connect
  utl::info FLW 982 "$added delay buffers ahead of clock gates"
}
