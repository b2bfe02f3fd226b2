# CLOCK TREE
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
