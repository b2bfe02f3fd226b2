# PLACEMENT
# The partitions hold scan chains 0 to 15.
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAINS = 8
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/port_buffers.tcl
# Repair after placement, then each region's cells into their region
# (place_repair.tcl).
export POST_RESIZE_TCL = $(LEVEL_DIR)/place_repair.tcl
# The wirelength improver after legalization moves cells out of their
# regions (21 cells in run P8), which fails the placement check.
export ENABLE_DPO = 0
# The top's routing use was 11% after global routing (run R2), but the
# routability mode's rounds did not converge once the north strip had rows
# (17 rounds where R2 took 5), so the top places for timing and density only.
export GPL_ROUTABILITY_DRIVEN = 0
