SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES := 4
BUILD := $(CURDIR)/build

# The platform resets DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(ORFS_ARGS)

RTL := $(wildcard rtl/*.sv)
PLATFORM_STAMP := $(BUILD)/platform/asap7/config.mk

# ==============================================================================
# STAGE INPUTS
# A stage depends on a stamp that holds the hash of its committed inputs.
# The stamp is rewritten only when that hash changes, so a fresh checkout
# with new file dates rebuilds nothing that a kept build folder holds.
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

COMMON_FLOW := flow/common.mk flow/synth.tcl
FLOORPLAN_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/floorplan_size.tcl \
  flow/scripts/pin_rows.tcl flow/scripts/macro_rows.tcl
PLACE_SCRIPTS := flow/scripts/place_repair.tcl flow/scripts/region_members.tcl \
  flow/scripts/report_placed.tcl
CLOCK_SCRIPTS := flow/backend.mk flow/scripts/macro_clocks.tcl flow/scripts/gate_balance.tcl \
  flow/scripts/post_cts.tcl flow/scripts/scan_reorder.tcl
FINAL_SCRIPTS := flow/finish.mk flow/scripts/final_settings.tcl

INPUTS_platform := flow/setup_platform.sh
INPUTS_bank-synth := $(RTL) $(COMMON_FLOW) flow/vmu_bank/config.mk
INPUTS_bank-sdc := flow/vmu_bank/func.sdc flow/vmu_bank/shift.sdc
INPUTS_bank-floorplan := flow/vmu_bank/floorplan.tcl flow/vmu_bank/pins.tcl \
  flow/vmu_bank/macros.tcl flow/vmu_bank/pdn.tcl $(FLOORPLAN_SCRIPTS)
INPUTS_bank-gp := flow/place.mk flow/vmu_bank/place.mk flow/scripts/scan_stitch.tcl
INPUTS_bank-place := $(PLACE_SCRIPTS)
INPUTS_bank-cts := flow/vmu_bank/backend.mk flow/vmu_bank/clock.tcl $(CLOCK_SCRIPTS)
INPUTS_bank-final := $(FINAL_SCRIPTS)
INPUTS_bank-views := flow/scripts/write_abstract.tcl
INPUTS_top-synth := $(RTL) $(COMMON_FLOW) flow/gyor_vmu/config.mk
INPUTS_top-sdc := flow/gyor_vmu/func.sdc flow/gyor_vmu/shift.sdc
INPUTS_top-floorplan := flow/gyor_vmu/floorplan.tcl flow/gyor_vmu/pins.tcl \
  flow/gyor_vmu/macros.tcl flow/gyor_vmu/pdn.tcl flow/gyor_vmu/tapcell.tcl $(FLOORPLAN_SCRIPTS)
INPUTS_top-gp := flow/place.mk flow/gyor_vmu/place.mk flow/gyor_vmu/place.tcl flow/gyor_vmu/rows.tcl \
  flow/gyor_vmu/port_buffers.tcl flow/gyor_vmu/test_mode.tcl flow/scripts/scan_stitch.tcl
INPUTS_top-place := $(PLACE_SCRIPTS) flow/gyor_vmu/place_repair.tcl
INPUTS_top-cts := flow/gyor_vmu/backend.mk flow/gyor_vmu/clock.tcl $(CLOCK_SCRIPTS)
INPUTS_top-final := flow/gyor_vmu/finish.mk $(FINAL_SCRIPTS)

# The top follows the partition's views by content: every stage from the
# top's synthesis database on reads the abstract and the Liberty views
# (the floorplan and the timing-driven placement time through them).
INPUTS_bank-lef = $(BANK_ECO_RESULTS)/vmu_bank.lef
INPUTS_bank-libs = $(BANK_ECO_RESULTS)/vmu_bank_slow.lib $(BANK_ECO_RESULTS)/vmu_bank_fast.lib \
  $(BANK_ECO_RESULTS)/vmu_bank_clock_slow.txt
# The top's ECO and patch read the hand-off Liberty, with the inputs' slew
# limit.
INPUTS_bank-handoff = $(BANK_ECO_RESULTS)/handoff/vmu_bank_slow.lib \
  $(BANK_ECO_RESULTS)/handoff/vmu_bank_fast.lib

# ==============================================================================
# PLATFORM
.PHONY: setup
setup: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): $(STAMPS)/platform.sha
	flow/setup_platform.sh $(BUILD)/platform/asap7

# ==============================================================================
# LEVELS
# The same stages at both levels. $(1) is the level's prefix, $(2) its
# results folder, $(3) its flow command.
define level_stages
$(2)/1_2_yosys.v: $(STAMPS)/$(1)-synth.sha $(PLATFORM_STAMP)
	$(3) do-yosys-canonicalize do-yosys

$(2)/1_synth.odb: $(2)/1_2_yosys.v $(STAMPS)/$(1)-sdc.sha $(4) $(5)
	cp $$(LEVEL_SDC_$(1)) $(2)/1_2_yosys.sdc
	$(3) do-1_synth

$(2)/2_floorplan.odb: $(2)/1_synth.odb $(STAMPS)/$(1)-floorplan.sha
	$(3) do-floorplan

$(2)/3_3_place_gp.odb: $(2)/2_floorplan.odb $(STAMPS)/$(1)-gp.sha
	$(3) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(2)/3_place.odb: $(2)/3_3_place_gp.odb $(STAMPS)/$(1)-place.sha
	$(3) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report run

$(2)/4_cts.odb: $(2)/3_place.odb $(STAMPS)/$(1)-cts.sha $(5)
	$(3) do-4_1_cts do-4_cts

$(2)/5_1_grt.odb: $(2)/4_cts.odb
	$(3) do-5_1_grt

$(2)/5_route.odb: $(2)/5_1_grt.odb
	$(3) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(2)/6_final.odb: $(2)/5_route.odb $(STAMPS)/$(1)-final.sha
	$(3) do-finish

$(2)/6_final.gds: $(2)/6_final.odb
	$(3) do-gds
endef

LEVEL_SDC_bank := flow/vmu_bank/func.sdc
LEVEL_SDC_top := flow/gyor_vmu/func.sdc

# ==============================================================================
# PARTITION
BANK = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vmu_bank/config.mk WORK_HOME=$(BUILD)/vmu_bank
BANK_RESULTS := $(BUILD)/vmu_bank/results/asap7/vmu_bank/base
BANK_HANDOFF_LIBS = $(BANK_ECO_RESULTS)/handoff/vmu_bank_slow.lib \
  $(BANK_ECO_RESULTS)/handoff/vmu_bank_typical.lib $(BANK_ECO_RESULTS)/handoff/vmu_bank_fast.lib
BANK_VIEWS = $(BANK_ECO_RESULTS)/vmu_bank.lef $(BANK_ECO_RESULTS)/vmu_bank_slow.lib \
  $(BANK_ECO_RESULTS)/vmu_bank_typical.lib $(BANK_ECO_RESULTS)/vmu_bank_fast.lib $(BANK_HANDOFF_LIBS)

$(eval $(call level_stages,bank,$(BANK_RESULTS),$(BANK)))

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-cts bank-grt bank-route bank-final bank-gds bank-views
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gp: $(BANK_RESULTS)/3_3_place_gp.odb
bank-place: $(BANK_RESULTS)/3_place.odb
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_RESULTS)/6_final.odb
bank-gds: $(BANK_RESULTS)/6_final.gds

# ECO
# The last fixes go onto the routed partition as a scripted stage of its
# own variant, whose final report, GDS and views are the hand-off.
BANK_ECO = $(BANK) FLOW_VARIANT=eco
BANK_ECO_RESULTS := $(BUILD)/vmu_bank/results/asap7/vmu_bank/eco
INPUTS_bank-eco := flow/scripts/eco.tcl

$(BANK_ECO_RESULTS)/6_1_fill.odb: $(BANK_RESULTS)/6_final.odb $(STAMPS)/bank-eco.sha
	mkdir -p $(BANK_ECO_RESULTS)
	$(BANK_ECO) ECO_SOURCE=$(BANK_RESULTS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(BANK_ECO_RESULTS)/6_final.odb: $(BANK_ECO_RESULTS)/6_1_fill.odb
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ECO) do-6_report

$(BANK_ECO_RESULTS)/6_final.gds: $(BANK_ECO_RESULTS)/6_final.odb
	$(BANK_ECO) do-gds

.PHONY: bank-eco bank-eco-gds
bank-eco: $(BANK_ECO_RESULTS)/6_final.odb
bank-eco-gds: $(BANK_ECO_RESULTS)/6_final.gds

# VIEWS
# From the partition after its ECO, with its extracted parasitics. One
# session for each corner: with both loaded, the fast view would get the
# slow clock-to-output.
$(BANK_ECO_RESULTS)/vmu_bank_%.lib: $(BANK_ECO_RESULTS)/6_final.odb $(STAMPS)/bank-views.sha $(STAMPS)/bank-sdc.sha
	$(BANK_ECO) ABSTRACT_CORNER=$* ABSTRACT_SOURCE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run

$(BANK_ECO_RESULTS)/vmu_bank.lef: $(BANK_ECO_RESULTS)/vmu_bank_slow.lib
# The hand-off Liberty, with the inputs' slew limit, comes from the same
# session.
$(BANK_ECO_RESULTS)/handoff/vmu_bank_%.lib: $(BANK_ECO_RESULTS)/vmu_bank_%.lib
	test -s $@

bank-views: $(BANK_VIEWS)

$(STAMPS)/bank-lef.sha: $(BANK_ECO_RESULTS)/vmu_bank.lef
$(STAMPS)/bank-libs.sha: $(BANK_VIEWS)
$(STAMPS)/bank-handoff.sha: $(BANK_HANDOFF_LIBS)

# ==============================================================================
# TOP
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gyor_vmu/config.mk WORK_HOME=$(BUILD)/gyor_vmu BANK_VIEWS=1
TOP_RESULTS := $(BUILD)/gyor_vmu/results/asap7/gyor_vmu/base

$(eval $(call level_stages,top,$(TOP_RESULTS),$(TOP),$(STAMPS)/bank-lef.sha,$(STAMPS)/bank-libs.sha))

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final top-gds top-eco top-eco-gds
top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gp: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# ECO
# The ECO and the patch read the partition's hand-off Liberty, with its
# inputs' slew limit; placement, tree and routing read the views without
# it (write_abstract.tcl).
TOP_HANDOFF_LIBS = SLOW_BLOCK_LIBS=$(BANK_ECO_RESULTS)/handoff/vmu_bank_slow.lib \
  FAST_BLOCK_LIBS=$(BANK_ECO_RESULTS)/handoff/vmu_bank_fast.lib
TOP_ECO = $(TOP) FLOW_VARIANT=eco $(TOP_HANDOFF_LIBS)
TOP_ECO_RESULTS := $(BUILD)/gyor_vmu/results/asap7/gyor_vmu/eco
INPUTS_top-eco := flow/scripts/eco.tcl flow/gyor_vmu/finish.mk flow/gyor_vmu/test_mode.tcl \
  flow/gyor_vmu/constant_nets.tcl flow/gyor_vmu/eco_route.tcl flow/gyor_vmu/eco_timing.tcl \
  flow/gyor_vmu/clock_leaves.tcl flow/gyor_vmu/eco_estimate.tcl

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(STAMPS)/top-eco.sha $(STAMPS)/bank-handoff.sha
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO) ECO_SOURCE=$(TOP_RESULTS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO) do-6_report

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_ECO) do-gds

top-eco: $(TOP_ECO_RESULTS)/6_final.odb
top-eco-gds: $(TOP_ECO_RESULTS)/6_final.gds

# PATCH
# The ECO routes every net again, and on R7 three crossbar pins came back
# over the library's 320 ps limit. The patch swaps cells for others of the
# same footprint, so that no wire changes: the clock trunk's buffers to
# SLVT (trunk_vt.tcl, for the flat insertion), the cells of paths under
# +40 ps of setup to SLVT (setup_vt.tcl), then the drivers of pins
# over 280 ps, 12.5% under the slew limit, to a faster threshold voltage.
# Last, the nets with a non-default rule (the trunk's) are routed again
# with every other wire kept (patch_route.tcl): the ECO's route keeps their
# wires, and put new wires beside them at a default wire's spacing (R15).
TOP_PATCH = $(TOP) FLOW_VARIANT=patch $(TOP_HANDOFF_LIBS)
TOP_PATCH_RESULTS := $(BUILD)/gyor_vmu/results/asap7/gyor_vmu/patch
INPUTS_top-patch := flow/scripts/eco_slew.tcl flow/gyor_vmu/trunk_vt.tcl flow/gyor_vmu/setup_vt.tcl \
  flow/gyor_vmu/patch_route.tcl
PATCH_SETTINGS := SLEW_PATCH_LIMIT=320 SLEW_PATCH_MARGIN=12.5 SETUP_PATCH_TARGET_PS=40 \
  PATCH_EXTRA_TCL="$(CURDIR)/flow/gyor_vmu/trunk_vt.tcl $(CURDIR)/flow/gyor_vmu/setup_vt.tcl" \
  PATCH_ROUTE_TCL=$(CURDIR)/flow/gyor_vmu/patch_route.tcl

$(TOP_PATCH_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_final.odb $(STAMPS)/top-patch.sha
	mkdir -p $(TOP_PATCH_RESULTS)
	cp $(TOP_ECO_RESULTS)/scan_chains.txt $(TOP_PATCH_RESULTS)/scan_chains.txt
	$(TOP_PATCH) ECO_SOURCE=$(TOP_ECO_RESULTS) $(PATCH_SETTINGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_patch run

$(TOP_PATCH_RESULTS)/6_final.odb: $(TOP_PATCH_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_PATCH_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_PATCH_RESULTS)/6_final.sdc
	$(TOP_PATCH) do-6_report

$(TOP_PATCH_RESULTS)/6_final.gds: $(TOP_PATCH_RESULTS)/6_final.odb
	$(TOP_PATCH) do-gds

.PHONY: top-patch top-patch-gds
top-patch: $(TOP_PATCH_RESULTS)/6_final.odb
top-patch-gds: $(TOP_PATCH_RESULTS)/6_final.gds

# TRIM
# The patch's route of the ruled nets moves the trunk's wires, and with
# them every clock arrival: on R15 hold at FF fell from +6.4 to +4.9 ps.
# The trim swaps cells for others of the same footprint on the patch's
# own extraction, so that no wire changes: the far registers' clock
# buffers to the threshold voltage nearest the mean arrival, then slower
# cells on paths under 8 ps of hold at FF (trim.tcl). Its final report,
# GDS and netlist are the top's hand-off.
TOP_TRIM = $(TOP) FLOW_VARIANT=trim $(TOP_HANDOFF_LIBS)
TOP_TRIM_RESULTS := $(BUILD)/gyor_vmu/results/asap7/gyor_vmu/trim
INPUTS_top-trim := flow/scripts/trim.tcl
TRIM_SETTINGS := TRIM_HOLD_TARGET_PS=8 TRIM_SETUP_FLOOR_PS=40 TRIM_SLEW_TARGET_PS=280 \
  SLEW_PATCH_LIMIT=320

$(TOP_TRIM_RESULTS)/6_1_fill.odb: $(TOP_PATCH_RESULTS)/6_final.odb $(STAMPS)/top-trim.sha
	mkdir -p $(TOP_TRIM_RESULTS)
	cp $(TOP_PATCH_RESULTS)/scan_chains.txt $(TOP_TRIM_RESULTS)/scan_chains.txt
	$(TOP_TRIM) ECO_SOURCE=$(TOP_PATCH_RESULTS) $(TRIM_SETTINGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/trim.tcl RUN_LOG_NAME_STEM=6_0_trim run

$(TOP_TRIM_RESULTS)/6_final.odb: $(TOP_TRIM_RESULTS)/6_1_fill.odb
	cp $(TOP_PATCH_RESULTS)/6_final.sdc $(TOP_TRIM_RESULTS)/6_1_fill.sdc
	cp $(TOP_PATCH_RESULTS)/6_final.sdc $(TOP_TRIM_RESULTS)/6_final.sdc
	$(TOP_TRIM) do-6_report

$(TOP_TRIM_RESULTS)/6_final.gds: $(TOP_TRIM_RESULTS)/6_final.odb
	$(TOP_TRIM) do-gds

.PHONY: top-trim top-trim-gds
top-trim: $(TOP_TRIM_RESULTS)/6_final.odb
top-trim-gds: $(TOP_TRIM_RESULTS)/6_final.gds

# ==============================================================================
# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each, then
# the own scripts: flat timing and clock arrival, layout figures and the
# scan shift through every chain. It takes hours and runs outside CI.
.PHONY: signoff signoff-bank signoff-top power-sources
signoff: signoff-bank signoff-top
	$(MAKE) --no-print-directory measure scan-flush-bank scan-flush-top

signoff-bank: $(BANK_ECO_RESULTS)/6_final.gds $(BANK_VIEWS)
	signoff run signoff/vmu_bank.toml

signoff-top: $(TOP_TRIM_RESULTS)/6_final.gds signoff-bank
	signoff run signoff/gyor_vmu.toml

# The top's supply feed points follow its M9 straps. The file is committed.
power-sources: $(TOP_RESULTS)/2_floorplan.odb
	ODB=$< OUT=signoff/gyor_vmu.power.toml BUMP_PITCH=50 PAD=16 \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

include mk/measure.mk
include mk/scan.mk
include mk/views.mk
include mk/pictures.mk

# ==============================================================================
# CHECKS
CHECK_FLOORPLAN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

.PHONY: check-bank check-bank-bad check-top check-top-bad
check-bank:
	LEVEL=vmu_bank PLACED_DB=$(BANK_RESULTS)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

check-bank-bad: $(BANK_RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)/check_bad
	cp $(BANK_RESULTS)/2_floorplan.odb $(BUILD)/check_bad/
	IN_DB=$(BANK_RESULTS)/3_3_place_gp.odb OUT_DB=$(BUILD)/check_bad/3_3_place_gp.odb \
	  openroad -no_init -no_splash -exit flow/scripts/misplace_pin.tcl
	if LEVEL=vmu_bank PLACED_DB=$(BUILD)/check_bad/3_3_place_gp.odb $(CHECK_FLOORPLAN); then \
	  echo "the floorplan check passed a misplaced pin"; exit 1; fi

check-top: $(TOP_RESULTS)/3_place.odb
	LEVEL=gyor_vmu PLACED_DB=$(TOP_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# The top's bad input: l2_req_valid[0] moved to the south edge.
check-top-bad: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/check_bad_top
	cp $(TOP_RESULTS)/2_floorplan.odb $(BUILD)/check_bad_top/
	IN_DB=$(TOP_RESULTS)/3_place.odb OUT_DB=$(BUILD)/check_bad_top/3_place.odb PIN='l2_req_valid[0]' \
	  openroad -no_init -no_splash -exit flow/scripts/misplace_pin.tcl
	if LEVEL=gyor_vmu PLACED_DB=$(BUILD)/check_bad_top/3_place.odb $(CHECK_FLOORPLAN); then \
	  echo "the floorplan check passed a misplaced pin"; exit 1; fi

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-UNUSEDPARAM -Irtl -Irtl/macros rtl/vmu_pkg.sv \
	  $(filter-out rtl/vmu_pkg.sv,$(RTL)) $(wildcard rtl/macros/*.sv) --top-module gyor_vmu

.PHONY: model
model:
	$(MAKE) -C model

# Coverage joined at RTL freeze.
.PHONY: bench bench-bad
bench:
	signoff run signoff/gyor_vmu.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/vmu_bank.toml --only lock,design,bench,mutants,coverage

# The bench's own checks, each on a copy of the RTL or bench that must fail.
bench-bad:
	tb/bad_inputs.sh $(BUILD)/bench_bad

.PHONY: ci-flow
ci-flow: $(BANK_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/vmu_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb
	signoff run signoff/gyor_vmu.toml --early $(TOP_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory check-bank check-bank-bad

# ==============================================================================
# CI
# Each own check runs once on a bad input too, and must fail there.
.PHONY: ci fourstate fourstate-bad
fourstate:
	scripts/fourstate.sh

fourstate-bad:
	if scripts/fourstate.sh -D SKIP_RESET; then echo "fourstate passed without a reset"; exit 1; fi

ci: lint fourstate fourstate-bad bench ci-flow

# ==============================================================================
# PICTURE
# The README's layout pictures, from the routed levels. The top's shows
# its own signal and clock wiring on M4 to M6, without cells, fill and
# the power grid.
ASAP7_LEF := $(BUILD)/platform/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ASAP7_LEF)/asap7sc7p5t_DFFHQNV2X.lef $(ASAP7_LEF)/fakeram7_128x64.lef $(BANK_ECO_RESULTS)/vmu_bank.lef

.PHONY: picture
picture: $(TOP_TRIM_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP_TRIM_RESULTS)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=doc/images/gyor_vmu_routed.png -rd width=900 -rd height=450 -rd wiring=1

BANK_PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ASAP7_LEF)/asap7sc7p5t_DFFHQNV2X.lef $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_64x28.lef

.PHONY: bank-picture
bank-picture: $(BANK_ECO_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BANK_ECO_RESULTS)/6_final.def \
	  -rd lefs="$(BANK_PICTURE_LEFS)" -rd out=doc/images/vmu_bank_routed.png -rd width=500 -rd height=500
