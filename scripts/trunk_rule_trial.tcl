# Scratch trial of a non-default rule on the top's clock trunk.
# Reads a top database with its clock tree, keeps only the nets that carry
# a rule (the trunk, the H-tree and the tree builder's root nets), gives
# the ten trunk and H-tree nets the rule of RULE, and routes them globally
# and in detail. Nothing is written back to the flow.
#
#   DB=build/gyor_vmu/results/asap7/gyor_vmu/base/4_cts.odb RULE=wide_trunk \
#   OUT=build/trunk_rule/wide_trunk openroad -no_init -threads 4 -exit \
#     scripts/trunk_rule_trial.tcl
#
# RULE           trunk and H-tree nets              partition driver nets
# none           default width and spacing          the same
# x2             twice the width and spacing        the same
# wide           120 nm on M4, M5; 160 nm on M6,    the same
#                M7; 72 nm spacing
# upper          160 nm on M6, M7; twice the        the same
#                spacing on M4 to M7
# wide_trunk     as wide                            default

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $::env(OUT)

# NETS
set trunk {}
set keep {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getNonDefaultRule] != "NULL" } { lappend keep $net }
  if { [regexp {^clk_(root|trunk_[0-9]+|h_west|h_east|h_bank[0-9])_out$} $name] } {
    lappend trunk $net
  }
}
if { [llength $trunk] != 10 } {
  utl::error FLW 981 "found [llength $trunk] trunk and H-tree nets, expected 10"
}
foreach net $trunk {
  if { [lsearch -exact $keep $net] < 0 } { lappend keep $net }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set removed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } { continue }
  if { [lsearch -exact $keep $net] >= 0 } { continue }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 982 "kept [llength $keep] nets with a rule, removed $removed"

# RULE
proc assign { rule nets } {
  foreach net $nets {
    if { $rule == "" } {
      $net setNonDefaultRule NULL
    } else {
      assign_ndr -ndr $rule -net [$net getName]
    }
  }
}
set drivers {}
set shared {}
foreach net $trunk {
  if { [string match clk_h_bank* [$net getName]] } { lappend drivers $net } else { lappend shared $net }
}
switch $::env(RULE) {
  none { assign "" $trunk }
  x2 {
    create_ndr -name trial -width {M4:M7 *2} -spacing {M4:M7 *2}
    assign trial $trunk
  }
  wide {
    create_ndr -name trial -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4:M7 0.072}
    assign trial $trunk
  }
  upper {
    create_ndr -name trial -width {M6 0.16 M7 0.16} -spacing {M4:M7 *2}
    assign trial $trunk
  }
  wide_trunk {
    create_ndr -name trial -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4:M7 0.072}
    assign trial $shared
    assign "" $drivers
  }
  default { utl::error FLW 983 "unknown RULE $::env(RULE)" }
}
set rule [$block findNonDefaultRule trial]
if { $rule == "NULL" && $::env(RULE) != "none" } {
  utl::error FLW 985 "rule trial was not created"
}
if { $rule != "NULL" } {
  foreach name {M4 M5 M6 M7} {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if { $layer_rule != "NULL" } {
      utl::info FLW 984 "rule on $name: width [$layer_rule getWidth], spacing [$layer_rule getSpacing] (DBU)"
    }
  }
}

# ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter 20 -verbose 1
write_def $::env(OUT)/trunk.def
