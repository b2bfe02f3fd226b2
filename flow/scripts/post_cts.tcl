# SRAMS
attach_macro_clocks

# A tree built by script leaves the tree builder an empty net.
set idle [[ord::get_db_block] findNet clk_tree_idle]
if { $idle != "NULL" } {
  odb::dbNet_destroy $idle
}

# TAPS
if { [info procs match_taps] != "" } {
  match_taps
}

# CLOCK GATES
if { [info procs balance_tree] != "" } {
  balance_tree 12 8
} else {
  source $::env(FLOW_SCRIPTS)/gate_balance.tcl
  balance_gates clk 12 12
}

# SCAN ORDER
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
reorder_scan_chains $::env(RESULTS_DIR)/scan_chains.txt

# The tree is balanced by now, so repair leaves its buffers alone: in run
# R5 it swapped the top's trunk to SLVT after the taps had been matched,
# and the partition pins came 40 ps early.
foreach net [[ord::get_db_block] getNets] {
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
