# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_settings.tcl

# GDS
# The fakeram macros have no layout of their own.
export GDS_ALLOW_EMPTY = fakeram.*|DFFHQN[VH][24].*

# VIEWS
# Sign-off also times a partition's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
