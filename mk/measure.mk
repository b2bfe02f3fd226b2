# ==============================================================================
# MEASUREMENTS
# Flat timing and clock arrival across both levels, and the layout figures
# of each level. Every input is a variable, so the same targets serve the
# final layout and earlier stages.
MEASURE := $(CURDIR)/build/measure
MEASURE_OUT ?= $(MEASURE)/final
MEASURE_PLATFORM := $(CURDIR)/build/platform/asap7
MEASURE_BANK_RESULTS := $(CURDIR)/build/vmu_bank/results/asap7/vmu_bank/base
MEASURE_TOP_RESULTS := $(CURDIR)/build/gyor_vmu/results/asap7/gyor_vmu/base
MEASURE_SIGNOFF := $(CURDIR)/build/signoff

MEASURE_BANK_NETLIST ?= $(MEASURE_SIGNOFF)/vmu_bank/layout/final.v
MEASURE_TOP_NETLIST ?= $(MEASURE_SIGNOFF)/gyor_vmu/layout/final.v
MEASURE_BANK_SPEF_SS ?= $(MEASURE_SIGNOFF)/vmu_bank/parasitics/SS.spef
MEASURE_BANK_SPEF_FF ?= $(MEASURE_SIGNOFF)/vmu_bank/parasitics/FF.spef
MEASURE_TOP_SPEF_SS ?= $(MEASURE_SIGNOFF)/gyor_vmu/parasitics/SS.spef
MEASURE_TOP_SPEF_FF ?= $(MEASURE_SIGNOFF)/gyor_vmu/parasitics/FF.spef
MEASURE_BANK_DB ?= $(CURDIR)/build/vmu_bank/results/asap7/vmu_bank/eco/6_final.odb
MEASURE_TOP_DB ?= $(CURDIR)/build/gyor_vmu/results/asap7/gyor_vmu/trim/6_final.odb

# 0 times ideal clocks, for a top that has no tree yet.
MEASURE_CLOCK_TREE_BUILT ?= 1

# The plan's limits. Utilization may rise six points over the floorplan's
# target, as the floorplan check allows after buffering.
MEASURE_ALLOWED_NEGATIVE_PS ?= 0
MEASURE_INSERTION_LIMIT_PS ?= 595
MEASURE_SKEW_LIMIT_PS ?= 100
MEASURE_SLVT_LIMIT_PCT ?= 35
MEASURE_CHANNEL_LIMIT_UM ?= 12
MEASURE_BANK_UTILIZATION_LIMIT_PCT ?= 60
MEASURE_TOP_UTILIZATION_LIMIT_PCT ?= 58

MEASURE_LIBS_SS = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f scripts/measure/platform_libs.mk LIST=WC_NLDM_LIB_FILES)
MEASURE_LIBS_FF = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f scripts/measure/platform_libs.mk LIST=BC_NLDM_LIB_FILES)
MEASURE_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_64x28 fakeram7_128x64,$(MEASURE_PLATFORM)/lib/NLDM/$(macro).lib)
MEASURE_STA := sta -no_splash -exit
MEASURE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
MEASURE_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

# Environment of one flat session: $(1) is the corner, $(2) the mode.
measure_flat_env = CORNER=$(1) MODE=$(2) SDC=flow/gyor_vmu/$(2).sdc \
  LIBS="$(MEASURE_LIBS_$(1)) $(MEASURE_MACRO_LIBS)" \
  BANK_NETLIST=$(MEASURE_BANK_NETLIST) TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
  BANK_SPEF=$(MEASURE_BANK_SPEF_$(1)) TOP_SPEF=$(MEASURE_TOP_SPEF_$(1)) \
  ALLOWED_NEGATIVE_PS=$(MEASURE_ALLOWED_NEGATIVE_PS) INSERTION_LIMIT_PS=$(MEASURE_INSERTION_LIMIT_PS) \
  SKEW_LIMIT_PS=$(MEASURE_SKEW_LIMIT_PS) CLOCK_TREE_BUILT=$(MEASURE_CLOCK_TREE_BUILT)

MEASURE_FLAT_TARGETS := measure-flat-SS-func measure-flat-FF-func measure-flat-SS-shift measure-flat-FF-shift
MEASURE_TARGETS := $(MEASURE_FLAT_TARGETS) measure-layout-bank measure-layout-top

.PHONY: measure measure-all $(MEASURE_TARGETS)
measure:
	mkdir -p $(MEASURE_OUT)
	status=0; $(MEASURE_MAKE) -k -j2 measure-all || status=$$?; \
	scripts/measure/summary.sh $(MEASURE_OUT) | tee $(MEASURE_OUT)/summary.txt || status=1; exit $$status

measure-all: $(MEASURE_TARGETS)

$(MEASURE_FLAT_TARGETS): measure-flat-%:
	mkdir -p $(MEASURE_OUT)
	rm -f $(MEASURE_OUT)/flat_$*.rpt
	env $(call measure_flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  REPORT=$(MEASURE_OUT)/flat_$*.rpt LOG=$(MEASURE_OUT)/flat_$*.log \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl > $(MEASURE_OUT)/flat_$*.out

measure-layout-bank:
	mkdir -p $(MEASURE_OUT)
	rm -f $(MEASURE_OUT)/layout_vmu_bank.rpt
	LEVEL=vmu_bank DB=$(MEASURE_BANK_DB) UTILIZATION_LIMIT_PCT=$(MEASURE_BANK_UTILIZATION_LIMIT_PCT) \
	SLVT_LIMIT_PCT=$(MEASURE_SLVT_LIMIT_PCT) REPORT=$(MEASURE_OUT)/layout_vmu_bank.rpt \
	  $(MEASURE_OPENROAD) scripts/measure/layout_figures.tcl > $(MEASURE_OUT)/layout_vmu_bank.out

measure-layout-top:
	mkdir -p $(MEASURE_OUT)
	rm -f $(MEASURE_OUT)/layout_gyor_vmu.rpt
	LEVEL=gyor_vmu DB=$(MEASURE_TOP_DB) UTILIZATION_LIMIT_PCT=$(MEASURE_TOP_UTILIZATION_LIMIT_PCT) \
	SLVT_LIMIT_PCT=$(MEASURE_SLVT_LIMIT_PCT) CHANNEL_LIMIT_UM=$(MEASURE_CHANNEL_LIMIT_UM) \
	REPORT=$(MEASURE_OUT)/layout_gyor_vmu.rpt \
	  $(MEASURE_OPENROAD) scripts/measure/layout_figures.tcl > $(MEASURE_OUT)/layout_gyor_vmu.out

# ==============================================================================
# BAD INPUTS
# Each script runs once on an input that it must reject, and must name the
# reason in its report.
MEASURE_BAD := $(MEASURE_OUT)/bad
MEASURE_EXPECT := scripts/measure/expect_fail.sh

.PHONY: measure-bad
measure-bad:
	mkdir -p $(MEASURE_BAD)
	sed '/^ *vmu_bank u_bank3 /,/);/d' $(MEASURE_TOP_NETLIST) > $(MEASURE_BAD)/top_without_u_bank3.v
	! cmp -s $(MEASURE_TOP_NETLIST) $(MEASURE_BAD)/top_without_u_bank3.v
	cp $(MEASURE_BANK_SPEF_SS) $(MEASURE_BAD)/bank_extra_net.spef
	printf '\n*D_NET no_such_net 1.0\n*CONN\n*I no_such_cell:A I\n*END\n' >> $(MEASURE_BAD)/bank_extra_net.spef
	IN_DB=$(MEASURE_TOP_DB) OUT_DB=$(MEASURE_BAD)/top_moved_u_bank3.odb INSTANCE=u_bank3 DX_UM=9 \
	  $(MEASURE_OPENROAD) scripts/measure/move_instance.tcl > $(MEASURE_BAD)/move_instance.out
	$(MEASURE_EXPECT) $(MEASURE_BAD)/flat_missing_file.rpt 'FAIL inputs: cannot read /no/such.spef' -- \
	  env $(call measure_flat_env,SS,func) TOP_SPEF=/no/such.spef \
	  REPORT=$(MEASURE_BAD)/flat_missing_file.rpt LOG=$(MEASURE_BAD)/flat_missing_file.log \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl
	$(MEASURE_EXPECT) $(MEASURE_BAD)/flat_missing_partition.rpt 'FAIL partitions: u_bank3 is missing' -- \
	  env $(call measure_flat_env,SS,func) TOP_NETLIST=$(MEASURE_BAD)/top_without_u_bank3.v \
	  REPORT=$(MEASURE_BAD)/flat_missing_partition.rpt LOG=$(MEASURE_BAD)/flat_missing_partition.log \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl
	$(MEASURE_EXPECT) $(MEASURE_BAD)/flat_extra_net.rpt 'FAIL (parasitics|messages): .*no_such' -- \
	  env $(call measure_flat_env,SS,shift) BANK_SPEF=$(MEASURE_BAD)/bank_extra_net.spef \
	  REPORT=$(MEASURE_BAD)/flat_extra_net.rpt LOG=$(MEASURE_BAD)/flat_extra_net.log \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl
	$(MEASURE_EXPECT) $(MEASURE_BAD)/flat_limits.rpt 'FAIL setup' 'FAIL hold' 'FAIL insertion' 'FAIL skew' -- \
	  env $(call measure_flat_env,SS,func) ALLOWED_NEGATIVE_PS=-100000 INSERTION_LIMIT_PS=10 SKEW_LIMIT_PS=1 \
	  REPORT=$(MEASURE_BAD)/flat_limits.rpt LOG=$(MEASURE_BAD)/flat_limits.log \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl
	$(MEASURE_EXPECT) $(MEASURE_BAD)/layout_moved.rpt 'FAIL channel/u_bank2-u_bank3' -- \
	  env LEVEL=gyor_vmu DB=$(MEASURE_BAD)/top_moved_u_bank3.odb \
	  UTILIZATION_LIMIT_PCT=$(MEASURE_TOP_UTILIZATION_LIMIT_PCT) SLVT_LIMIT_PCT=$(MEASURE_SLVT_LIMIT_PCT) \
	  CHANNEL_LIMIT_UM=$(MEASURE_CHANNEL_LIMIT_UM) REPORT=$(MEASURE_BAD)/layout_moved.rpt \
	  $(MEASURE_OPENROAD) scripts/measure/layout_figures.tcl
	$(MEASURE_EXPECT) $(MEASURE_BAD)/layout_limits.rpt 'FAIL utilization' 'FAIL slvt_share' -- \
	  env LEVEL=vmu_bank DB=$(MEASURE_BANK_DB) UTILIZATION_LIMIT_PCT=10 SLVT_LIMIT_PCT=1 \
	  REPORT=$(MEASURE_BAD)/layout_limits.rpt $(MEASURE_OPENROAD) scripts/measure/layout_figures.tcl

# ==============================================================================
# EARLY INPUTS
# Before sign-off has exported the routed levels, the netlists and
# placement parasitics are written from the flow's databases. One set of
# parasitics then serves both corners.
MEASURE_BANK_STAGE ?= 4_cts
MEASURE_TOP_STAGE ?= 3_place
MEASURE_EARLY ?= $(MEASURE)/early
MEASURE_EARLY_VARS = MEASURE_OUT=$(MEASURE_EARLY) \
  MEASURE_BANK_NETLIST=$(MEASURE_EARLY)/inputs/vmu_bank.v MEASURE_TOP_NETLIST=$(MEASURE_EARLY)/inputs/gyor_vmu.v \
  MEASURE_BANK_SPEF_SS=$(MEASURE_EARLY)/inputs/vmu_bank.spef MEASURE_BANK_SPEF_FF=$(MEASURE_EARLY)/inputs/vmu_bank.spef \
  MEASURE_TOP_SPEF_SS=$(MEASURE_EARLY)/inputs/gyor_vmu.spef MEASURE_TOP_SPEF_FF=$(MEASURE_EARLY)/inputs/gyor_vmu.spef \
  MEASURE_BANK_DB=$(MEASURE_BANK_RESULTS)/$(MEASURE_BANK_STAGE).odb MEASURE_TOP_DB=$(MEASURE_TOP_RESULTS)/$(MEASURE_TOP_STAGE).odb

.PHONY: measure-early-inputs measure-early measure-early-bad
measure-early-inputs:
	DB=$(MEASURE_BANK_RESULTS)/$(MEASURE_BANK_STAGE).odb LIBS="$(MEASURE_LIBS_SS) $(MEASURE_MACRO_LIBS)" \
	OUT_NETLIST=$(MEASURE_EARLY)/inputs/vmu_bank.v OUT_SPEF=$(MEASURE_EARLY)/inputs/vmu_bank.spef \
	PLATFORM_DIR=$(MEASURE_PLATFORM) $(MEASURE_OPENROAD) scripts/measure/write_level.tcl
	DB=$(MEASURE_TOP_RESULTS)/$(MEASURE_TOP_STAGE).odb LIBS="$(MEASURE_LIBS_SS) $(MEASURE_MACRO_LIBS)" \
	OUT_NETLIST=$(MEASURE_EARLY)/inputs/gyor_vmu.v OUT_SPEF=$(MEASURE_EARLY)/inputs/gyor_vmu.spef \
	PLATFORM_DIR=$(MEASURE_PLATFORM) $(MEASURE_OPENROAD) scripts/measure/write_level.tcl

measure-early: measure-early-inputs
	$(MEASURE_MAKE) measure $(MEASURE_EARLY_VARS)

measure-early-bad: measure-early-inputs
	$(MEASURE_MAKE) measure-bad $(MEASURE_EARLY_VARS)
