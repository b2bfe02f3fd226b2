# Port budgets count from the mean clock arrival, which is known only once
# the tree is built, so the level's SDC is read again before repair. The
# flow has unset SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
