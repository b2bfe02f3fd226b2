# LATER REPAIRS
# The edits after the first repairs (the pclk leaves, the early clock)
# leave nets that no estimate covers, and repair stops on them
# (EST-0104). The repairs that follow start each from a placement estimate
# of every net.
rename repair_design eco_repair_design
proc repair_design { args } {
  estimate_parasitics -placement
  eco_repair_design {*}$args
}
# Setup repair removes no buffer: in run R7's first ECO it took out a hold
# buffer on seq_elem[195] for a setup path on these estimates, and that
# input then missed hold by 13.3 ps after routing.
rename repair_timing eco_repair_timing
proc repair_timing { args } {
  estimate_parasitics -placement
  if { [lsearch -exact $args -setup] >= 0 } {
    lappend args -skip_buffer_removal
  }
  eco_repair_timing {*}$args
}
