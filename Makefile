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
COMMON_FLOW := flow/common.mk flow/synth.tcl $(PLATFORM_STAMP)
FLOORPLAN_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/floorplan_size.tcl \
  flow/scripts/pin_rows.tcl flow/scripts/macro_rows.tcl
PLACE_SCRIPTS := flow/scripts/place_repair.tcl flow/scripts/region_members.tcl

# ==============================================================================
# PLATFORM
.PHONY: setup
setup: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): flow/setup_platform.sh
	flow/setup_platform.sh $(BUILD)/platform/asap7

# ==============================================================================
# PARTITION
BANK = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vmu_bank/config.mk WORK_HOME=$(BUILD)/vmu_bank
BANK_RESULTS := $(BUILD)/vmu_bank/results/asap7/vmu_bank/base
BANK_SDC := flow/vmu_bank/func.sdc flow/vmu_bank/shift.sdc
BANK_FLOORPLAN := flow/vmu_bank/floorplan.tcl flow/vmu_bank/pins.tcl \
  flow/vmu_bank/macros.tcl flow/vmu_bank/pdn.tcl $(FLOORPLAN_SCRIPTS)

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-cts bank-abstract
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gp: $(BANK_RESULTS)/3_3_place_gp.odb
bank-place: $(BANK_RESULTS)/3_place.odb
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-abstract: $(BANK_RESULTS)/vmu_bank.lef $(BANK_RESULTS)/vmu_bank_slow.lib $(BANK_RESULTS)/vmu_bank_fast.lib

$(BANK_RESULTS)/1_2_yosys.v: $(RTL) $(COMMON_FLOW) flow/vmu_bank/config.mk
	$(BANK) do-yosys-canonicalize do-yosys

$(BANK_RESULTS)/1_synth.odb: $(BANK_RESULTS)/1_2_yosys.v $(BANK_SDC)
	cp flow/vmu_bank/func.sdc $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK) do-1_synth

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_FLOORPLAN)
	$(BANK) do-floorplan

$(BANK_RESULTS)/3_3_place_gp.odb: $(BANK_RESULTS)/2_floorplan.odb
	$(BANK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(BANK) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(BANK) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report run

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb flow/scripts/post_cts.tcl
	$(BANK) do-4_1_cts do-4_cts

# The abstract comes from the database with its tree: before it, the
# clock-gated nets are unbuffered and the model's insertion is meaningless.
# One session for each corner: with both loaded, the fast view would get
# the slow clock-to-output.
$(BANK_RESULTS)/vmu_bank_%.lib: $(BANK_RESULTS)/4_cts.odb flow/scripts/write_abstract.tcl flow/vmu_bank/func.sdc
	$(BANK) ABSTRACT_CORNER=$* ABSTRACT_SOURCE=4_cts \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run

$(BANK_RESULTS)/vmu_bank.lef: $(BANK_RESULTS)/vmu_bank_slow.lib

# ==============================================================================
# TOP
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gyor_vmu/config.mk WORK_HOME=$(BUILD)/gyor_vmu
TOP_RESULTS := $(BUILD)/gyor_vmu/results/asap7/gyor_vmu/base
TOP_SDC := flow/gyor_vmu/func.sdc flow/gyor_vmu/shift.sdc
TOP_FLOORPLAN := flow/gyor_vmu/floorplan.tcl flow/gyor_vmu/pins.tcl \
  flow/gyor_vmu/macros.tcl flow/gyor_vmu/pdn.tcl $(FLOORPLAN_SCRIPTS)
BANK_VIEWS := $(BANK_RESULTS)/vmu_bank.lef $(BANK_RESULTS)/vmu_bank_slow.lib $(BANK_RESULTS)/vmu_bank_fast.lib

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_2_yosys.v: $(RTL) $(COMMON_FLOW) flow/gyor_vmu/config.mk
	$(TOP) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(BANK_VIEWS)
	cp flow/gyor_vmu/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP) BANK_VIEWS=1 do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN)
	$(TOP) BANK_VIEWS=1 do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb flow/gyor_vmu/place.tcl
	$(TOP) BANK_VIEWS=1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(TOP) BANK_VIEWS=1 do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP) BANK_VIEWS=1 RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report run
	$(MAKE) --no-print-directory check-top

# ==============================================================================
# CHECKS
CHECK_FLOORPLAN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

.PHONY: check-bank check-bank-bad check-top
check-bank:
	LEVEL=vmu_bank PLACED_DB=$(BANK_RESULTS)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

check-bank-bad: $(BANK_RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)/check_bad
	cp $(BANK_RESULTS)/2_floorplan.odb $(BUILD)/check_bad/
	IN_DB=$(BANK_RESULTS)/3_3_place_gp.odb OUT_DB=$(BUILD)/check_bad/3_3_place_gp.odb \
	  openroad -no_init -no_splash -exit flow/scripts/misplace_pin.tcl
	if LEVEL=vmu_bank PLACED_DB=$(BUILD)/check_bad/3_3_place_gp.odb $(CHECK_FLOORPLAN); then \
	  echo "the floorplan check passed a misplaced pin"; exit 1; fi

check-top:
	LEVEL=gyor_vmu PLACED_DB=$(TOP_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-UNUSEDPARAM -Irtl -Irtl/macros rtl/vmu_pkg.sv \
	  $(filter-out rtl/vmu_pkg.sv,$(RTL)) $(wildcard rtl/macros/*.sv) --top-module gyor_vmu

.PHONY: model
model:
	$(MAKE) -C model

.PHONY: bench
bench:
	signoff run signoff/gyor_vmu.toml --only lock,design,bench,mutants
	signoff run signoff/vmu_bank.toml --only lock,design,bench,mutants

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
# The README's layout picture, from the placed top.
ASAP7_LEF := $(BUILD)/platform/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ASAP7_LEF)/asap7sc7p5t_DFFHQNV2X.lef $(ASAP7_LEF)/fakeram7_128x64.lef $(BANK_RESULTS)/vmu_bank.lef

.PHONY: picture
picture: $(TOP_RESULTS)/3_place.odb
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(BUILD)/gyor_vmu_placed.def" | openroad -no_init -exit
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/gyor_vmu_placed.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=doc/images/gyor_vmu_placed.png -rd width=900 -rd height=450

BANK_PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ASAP7_LEF)/asap7sc7p5t_DFFHQNV2X.lef $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_64x28.lef

.PHONY: bank-picture
bank-picture: $(BANK_RESULTS)/3_place.odb
	echo "read_db $(BANK_RESULTS)/3_place.odb; write_def $(BUILD)/vmu_bank_placed.def" | openroad -no_init -exit
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/vmu_bank_placed.def \
	  -rd lefs="$(BANK_PICTURE_LEFS)" -rd out=doc/images/vmu_bank_placed.png -rd width=500 -rd height=500
