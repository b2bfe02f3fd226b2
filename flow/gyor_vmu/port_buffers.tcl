set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banks [lsort -command {apply {{a b} {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}}} [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] == "vmu_bank" ? $inst : [continue] } }]]
set bank_top [[[lindex $banks 0] getBBox] yMax]

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source [file join [file dirname [info script]] rows.tcl]
source [file join [file dirname [info script]] test_mode.tcl]

# L2 PORT BUFFERS
# They go in after global placement, which saw the strip's wiring as
# congestion it could not relieve and did not converge (17 routability
# rounds where run R2 took 5).
# Every L2 port that switches gets a buffer of its own in the strip,
# under its pin, between the pin and the partition pin below it. The
# partition's pin is not a port buffer in sign-off's sense, and on the
# response side the buffer gives the hold time that run R2 missed at FF
# (-7.8 ps). A constant output keeps its tie cell, moved into the strip.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffered 0
set port_buffers {}
set ties 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match l2_* $name] } {
    continue
  }
  set net [$bterm getNet]
  $net setDoNotTouch 0
  set pin_x [lindex [$bterm getFirstPinLocation] 1]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { [$bterm getIoType] == "OUTPUT" && $driver != "" && [string match TIE* [[$driver getMaster] getName]] } {
    if { [llength [$net getITerms]] == 1 } {
      put_in_rows $strip_rows $driver $pin_x
      incr ties
    }
    continue
  }
  # Names without brackets: the flow's SPEF escapes them, and its reader
  # then finds no such instance (run R5, 1,000 warnings).
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${plain}_buffer]
  if { [$bterm getIoType] == "INPUT" } {
    set inner [odb::dbNet_create $block bank_$plain]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The port moves to a net of its own, which keeps the l2_ name.
    $net rename bank_$plain
    set outer [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  put_in_rows $strip_rows $buffer $pin_x
  lappend port_buffers $buffer
  incr buffered
}
global_connect
# Packed under the pins: a larger size would overlap its neighbour, as
# l2_req_valid[1]'s BUFx6f did at global routing, so each size stays.
# Only after global_connect, which skips a dont_touch cell (ODB-0383): run
# R6 left the supply pins of all 2,228 buffers open, and sign-off's grid
# check failed on them.
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 962 "$buffered L2 port buffers and $ties tie cells in the north strip"


# The port side of each L2 pin is a short stub and is left alone by repair.
set_dont_touch [get_nets l2_*]
