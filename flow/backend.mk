# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_settings.tcl
