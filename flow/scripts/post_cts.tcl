# SRAMS
attach_macro_clocks

# TAPS
if { [info procs match_taps] != "" } {
  match_taps
}

# CLOCK GATES
source $::env(FLOW_SCRIPTS)/gate_balance.tcl
balance_gates clk 8 6

# Port budgets count from the mean clock arrival, which is known only once
# the tree is built, so the level's SDC is read again before repair. The
# flow has unset SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Shift paths run flop to flop with no logic, so hold repair needs more
# buffers than the resizer allows by default.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
