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
rename repair_timing eco_repair_timing
proc repair_timing { args } {
  estimate_parasitics -placement
  eco_repair_timing {*}$args
}
