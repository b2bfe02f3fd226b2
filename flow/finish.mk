# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_settings.tcl

# GDS
# The fakeram macros have no layout of their own.
export GDS_ALLOW_EMPTY = fakeram.*|DFFHQN[VH][24].*
