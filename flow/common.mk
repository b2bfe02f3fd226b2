# PROJECT
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export BUILD_DIR ?= $(PROJECT_DIR)/build
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# PLATFORM
# The run-time copy made by flow/setup_platform.sh, which has no view of
# the withdrawn fakeram_256x128.
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export CLOCK_GATE_MIN_FLOPS = 4
export RTL_FILES = $(PROJECT_DIR)/rtl/vmu_pkg.sv \
  $(filter-out %/vmu_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES ?= $(RTL_FILES)

# TIMING CORNERS
# Macro views are typical only, so the same file serves both corners.
export MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FAST_BLOCK_LIBS)

# FLOORPLAN
export SCAN_SWAP_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2

# LATER STAGES
# Settings of placement and after stand apart, so that changing them does
# not redo synthesis.
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/backend.mk
include $(PROJECT_DIR)/flow/finish.mk
