# PLACEMENT
# The partitions hold scan chains 0 to 15.
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAINS = 8
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
# The wirelength improver after legalization moves cells out of their
# regions (21 cells in run P8), which fails the placement check.
export ENABLE_DPO = 0
