# Scan flops and clock gates before placement. The flow's scan_replace fails
# on ASAP7 and odb's swapMaster refuses masters with more pins, so each flop
# is rebuilt under its own name on the scan master of the same drive and Vt.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 901 "no scan_en port in [$block getName]"
}
set scan_enable [$scan_port getNet]

# SCAN FLOPS
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # The scan input stays open until the chains are stitched. Looped back to
  # the flop's own output, every flop got a hold check that asked for a
  # buffer (8,816 hold endpoints in the first bank tree).
  incr swapped
}

# CLOCK GATES
# Synthesis tied each gate's scan enable low. Shift must clock every flop.
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# LEFTOVERS
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 903 "[llength $plain] flops or latches have no scan version: [lrange $plain 0 9]"
}
utl::info FLW 904 "scan swap: $swapped flops now SDFH, $gates clock gates on scan_en"
