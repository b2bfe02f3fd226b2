export DESIGN_NAME = vmu_bank
export DESIGN_NICKNAME = vmu_bank
export MACROS = fakeram_256x64 fakeram7_64x28

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

LEVEL_DIR = $(PROJECT_DIR)/flow/vmu_bank

# CONSTRAINTS
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export FLOW_SDC = $(LEVEL_DIR)/func.sdc

# FLOORPLAN
# The side of the square follows from the synthesized area at the
# utilization below (floorplan.tcl).
export TARGET_UTILIZATION = 54
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/backend.mk
