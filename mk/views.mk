# ==============================================================================
# HAND-OFF VIEWS
# Every view that chip integration takes, copied from the signed-off
# databases into one folder with a manifest. Each source is a variable, so
# that a release build can point it elsewhere.
VIEWS_OUT ?= $(BUILD)/views
VIEWS_CHECK ?= $(BUILD)/views_check
VIEWS_BAD ?= $(BUILD)/views_bad
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_PLATFORM ?= $(BUILD)/platform/asap7
VIEWS_SOURCE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Partition
VIEWS_BANK_RESULTS ?= $(BANK_ECO_RESULTS)
VIEWS_BANK_GDS ?= $(VIEWS_BANK_RESULTS)/6_final.gds
VIEWS_BANK_LEF ?= $(VIEWS_BANK_RESULTS)/vmu_bank.lef
VIEWS_BANK_LIB_slow ?= $(VIEWS_BANK_RESULTS)/handoff/vmu_bank_slow.lib
VIEWS_BANK_LIB_typical ?= $(VIEWS_BANK_RESULTS)/handoff/vmu_bank_typical.lib
VIEWS_BANK_LIB_fast ?= $(VIEWS_BANK_RESULTS)/handoff/vmu_bank_fast.lib
VIEWS_BANK_NETLIST ?= $(VIEWS_BANK_RESULTS)/6_final.v
VIEWS_BANK_SCAN_LISTING ?= $(VIEWS_BANK_RESULTS)/scan_chains.txt
VIEWS_BANK_SPEF_DIR ?= $(VIEWS_SIGNOFF)/vmu_bank/parasitics
VIEWS_BANK_SPEF_SS ?= $(VIEWS_BANK_SPEF_DIR)/SS.spef
VIEWS_BANK_SPEF_TT ?= $(VIEWS_BANK_SPEF_DIR)/TT.spef
VIEWS_BANK_SPEF_FF ?= $(VIEWS_BANK_SPEF_DIR)/FF.spef
VIEWS_BANK_FUNC_SDC ?= flow/vmu_bank/func.sdc
VIEWS_BANK_SHIFT_SDC ?= flow/vmu_bank/shift.sdc
VIEWS_BANK_REPORT ?= $(VIEWS_SIGNOFF)/vmu_bank/report.json

# Top
VIEWS_TOP_RESULTS ?= $(TOP_TRIM_RESULTS)
VIEWS_TOP_GDS ?= $(VIEWS_TOP_RESULTS)/6_final.gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_RESULTS)/6_final.v
VIEWS_TOP_SCAN_LISTING ?= $(VIEWS_TOP_RESULTS)/scan_chains.txt
VIEWS_TOP_SPEF_DIR ?= $(VIEWS_SIGNOFF)/gyor_vmu/parasitics
VIEWS_TOP_SPEF_SS ?= $(VIEWS_TOP_SPEF_DIR)/SS.spef
VIEWS_TOP_SPEF_TT ?= $(VIEWS_TOP_SPEF_DIR)/TT.spef
VIEWS_TOP_SPEF_FF ?= $(VIEWS_TOP_SPEF_DIR)/FF.spef
VIEWS_TOP_FUNC_SDC ?= flow/gyor_vmu/func.sdc
VIEWS_TOP_SHIFT_SDC ?= flow/gyor_vmu/shift.sdc
VIEWS_TOP_REPORT ?= $(VIEWS_SIGNOFF)/gyor_vmu/report.json

VIEWS_PLATFORM_SCRIPT ?= flow/setup_platform.sh

# Read but not handed off
VIEWS_BANK_DB ?= $(VIEWS_BANK_RESULTS)/6_final.odb
VIEWS_BANK_FLOW_SPEF ?= $(VIEWS_BANK_RESULTS)/6_final.spef
VIEWS_BANK_SIGNOFF_NETLIST ?= $(VIEWS_SIGNOFF)/vmu_bank/layout/final.v
VIEWS_TOP_SIGNOFF_NETLIST ?= $(VIEWS_SIGNOFF)/gyor_vmu/layout/final.v
VIEWS_ABSTRACT_SCRIPT ?= flow/scripts/write_abstract.tcl

# ==============================================================================
# VIEW LIST
# Each entry is the file's name under VIEWS_OUT and the variable that
# names its source. A name of - marks a source that is read only.
VIEWS_COPIED := \
  vmu_bank/vmu_bank.gds:VIEWS_BANK_GDS \
  vmu_bank/vmu_bank.lef:VIEWS_BANK_LEF \
  vmu_bank/vmu_bank_slow.lib:VIEWS_BANK_LIB_slow \
  vmu_bank/vmu_bank_typical.lib:VIEWS_BANK_LIB_typical \
  vmu_bank/vmu_bank_fast.lib:VIEWS_BANK_LIB_fast \
  vmu_bank/vmu_bank.v:VIEWS_BANK_NETLIST \
  vmu_bank/vmu_bank_SS.spef:VIEWS_BANK_SPEF_SS \
  vmu_bank/vmu_bank_TT.spef:VIEWS_BANK_SPEF_TT \
  vmu_bank/vmu_bank_FF.spef:VIEWS_BANK_SPEF_FF \
  vmu_bank/vmu_bank_func.sdc:VIEWS_BANK_FUNC_SDC \
  vmu_bank/vmu_bank_shift.sdc:VIEWS_BANK_SHIFT_SDC \
  vmu_bank/vmu_bank_scan_chains.txt:VIEWS_BANK_SCAN_LISTING \
  vmu_bank/vmu_bank_signoff.json:VIEWS_BANK_REPORT \
  gyor_vmu/gyor_vmu.gds:VIEWS_TOP_GDS \
  gyor_vmu/gyor_vmu.v:VIEWS_TOP_NETLIST \
  gyor_vmu/gyor_vmu_SS.spef:VIEWS_TOP_SPEF_SS \
  gyor_vmu/gyor_vmu_TT.spef:VIEWS_TOP_SPEF_TT \
  gyor_vmu/gyor_vmu_FF.spef:VIEWS_TOP_SPEF_FF \
  gyor_vmu/gyor_vmu_func.sdc:VIEWS_TOP_FUNC_SDC \
  gyor_vmu/gyor_vmu_shift.sdc:VIEWS_TOP_SHIFT_SDC \
  gyor_vmu/gyor_vmu_scan_chains.txt:VIEWS_TOP_SCAN_LISTING \
  gyor_vmu/gyor_vmu_signoff.json:VIEWS_TOP_REPORT \
  setup_platform.sh:VIEWS_PLATFORM_SCRIPT

VIEWS_READ := \
  -:VIEWS_BANK_DB -:VIEWS_BANK_FLOW_SPEF -:VIEWS_BANK_SIGNOFF_NETLIST \
  -:VIEWS_TOP_SIGNOFF_NETLIST -:VIEWS_ABSTRACT_SCRIPT

# Sources that a sign-off report lists among its inputs, by level. The top
# was signed off on the partition's abstract, Liberty and GDS.
VIEWS_SIGNED_BANK := VIEWS_BANK_GDS VIEWS_BANK_FUNC_SDC VIEWS_BANK_SHIFT_SDC
VIEWS_SIGNED_TOP := VIEWS_TOP_GDS VIEWS_BANK_GDS VIEWS_BANK_LEF VIEWS_BANK_LIB_slow \
  VIEWS_BANK_LIB_typical VIEWS_BANK_LIB_fast VIEWS_TOP_FUNC_SDC VIEWS_TOP_SHIFT_SDC

# Text views searched for the withdrawn macro's name
VIEWS_TEXT := $(filter-out %.gds %.json %.sh,$(foreach entry,$(VIEWS_COPIED),$(firstword $(subst :, ,$(entry)))))

# name:VARIABLE:path
views_entries = $(foreach entry,$(1),$(entry):$($(lastword $(subst :, ,$(entry)))))

# ==============================================================================
# CHECKS
# Every cell name and text label in each GDS, against the withdrawn macro.
# Arguments are path=top_cell.
define VIEWS_GDS_SCRIPT
import fnmatch
import sys

import klayout.db as db

pattern = "*fakeram*256x128*"
failed = False
for argument in sys.argv[1:]:
    path, top = argument.rsplit("=", 1)
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.each_cell()]
    labels = set()
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    tops = [cell.name for cell in layout.top_cells()]
    hits = sorted({name for name in names + sorted(labels) if fnmatch.fnmatch(name.lower(), pattern)})
    if tops != [top]:
        print(f"FAIL gds: {path} has top cells {tops}, expected {top}")
        failed = True
    if hits:
        print(f"FAIL gds: {path} names {', '.join(hits)}")
        failed = True
    if tops == [top] and not hits:
        print(f"PASS gds: {path}, {len(names)} cells and {len(labels)} labels, none matching {pattern}")
sys.exit(1 if failed else 0)
endef
export VIEWS_GDS_SCRIPT
VIEWS_GDS_CHECK = $(VIEWS_PYTHON) -c "$$VIEWS_GDS_SCRIPT"

# Each source against the digest that its level's sign-off report recorded.
# Arguments are report|variable|path.
define VIEWS_SIGNED_SCRIPT
import hashlib
import json
import os
import sys

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()

reports = {}
failed = False
for argument in sys.argv[1:]:
    report, name, source = argument.split("|")
    if report not in reports:
        with open(report) as handle:
            content = json.load(handle)
        inputs = {os.path.realpath(path): value for path, value in content["inputs"].items()}
        reports[report] = (content["name"], inputs)
        print(f"verdict {content['name']} {content['verdict']}")
    level, inputs = reports[report]
    judged = inputs.get(os.path.realpath(source))
    if judged is None:
        print(f"FAIL signed: {name} ({source}) is not an input of the {level} sign-off run")
        failed = True
    elif judged != digest(source):
        print(f"FAIL signed: {name} ({source}) has changed since the {level} sign-off run")
        failed = True
    else:
        print(f"PASS signed: {name} is the file of the {level} sign-off run")
sys.exit(1 if failed else 0)
endef
export VIEWS_SIGNED_SCRIPT
VIEWS_SIGNED_CHECK = $(VIEWS_PYTHON) -c "$$VIEWS_SIGNED_SCRIPT"

# The netlist handed off must be the one that sign-off extracted.
views_netlist_check = { cmp -s $(1) $(2) && echo "PASS netlist: $(1) is the netlist that sign-off extracted" || \
  { echo "FAIL netlist: $(1) is not the netlist that sign-off extracted ($(2))"; false; }; }

views_text_check = if grep -l -i '256x128' $(1); then echo "FAIL text: the files above name a 256x128 macro"; false; \
  else echo "PASS text: $(words $(1)) files, none naming a 256x128 macro"; fi

# ==============================================================================
# VIEWS
.PHONY: views
views:
	@status=0; for entry in $(call views_entries,$(VIEWS_COPIED) $(VIEWS_READ)); do \
	  IFS=: read -r name variable source <<< "$$entry"; \
	  if [[ ! -s $$source ]]; then echo "views: $$variable names $$source, which is missing or empty"; status=1; fi; \
	done; exit $$status

	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_SIGNED_CHECK) $(foreach variable,$(VIEWS_SIGNED_BANK),'$(VIEWS_BANK_REPORT)|$(variable)|$($(variable))') \
	  $(foreach variable,$(VIEWS_SIGNED_TOP),'$(VIEWS_TOP_REPORT)|$(variable)|$($(variable))') \
	  | tee $(VIEWS_CHECK)/signed.log

	@$(call views_netlist_check,$(VIEWS_BANK_NETLIST),$(VIEWS_BANK_SIGNOFF_NETLIST))
	@$(call views_netlist_check,$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_SIGNOFF_NETLIST))

	rm -rf $(VIEWS_OUT).partial
	@for entry in $(call views_entries,$(VIEWS_COPIED)); do \
	  IFS=: read -r name variable source <<< "$$entry"; \
	  mkdir -p $$(dirname $(VIEWS_OUT).partial/$$name); \
	  cp $$source $(VIEWS_OUT).partial/$$name; \
	done

	$(VIEWS_GDS_CHECK) $(VIEWS_OUT).partial/vmu_bank/vmu_bank.gds=vmu_bank $(VIEWS_OUT).partial/gyor_vmu/gyor_vmu.gds=gyor_vmu
	@$(call views_text_check,$(addprefix $(VIEWS_OUT).partial/,$(VIEWS_TEXT)))

	for corner in slow typical fast; do $(VIEWS_MAKE) views-liberty-$$corner; done

	@{ echo "# Gyor-VMU hand-off views, written by make views"; \
	  sed -n 's/^verdict \(.*\)/# sign-off verdict: \1/p' $(VIEWS_CHECK)/signed.log; \
	  printf '%-34s %10s %-64s %s\n' file size sha256 source; \
	  for entry in $(call views_entries,$(VIEWS_COPIED)); do \
	    IFS=: read -r name variable source <<< "$$entry"; \
	    copy=$(VIEWS_OUT).partial/$$name; \
	    printf '%-34s %10s %-64s %s\n' $$name $$(stat -c %s $$copy) $$(sha256sum $$copy | cut -d' ' -f1) $$(realpath -s $$source); \
	  done; } > $(VIEWS_OUT).partial/MANIFEST.txt
	rm -rf $(VIEWS_OUT)
	mv $(VIEWS_OUT).partial $(VIEWS_OUT)
	@echo "views: $(words $(VIEWS_COPIED)) files and MANIFEST.txt in $(VIEWS_OUT)"

# ==============================================================================
# LIBERTY WRITE PATH
# The partition's write path runs again on the signed-off database, one
# corner a session, in a scratch work folder. Its constraints as read must
# give clk no driving cell, and its Liberty and abstract must equal the
# views handed off.
VIEWS_LIBERTY_SCRIPT ?= $(VIEWS_ABSTRACT_SCRIPT)
VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=2 \
  DESIGN_CONFIG=$(CURDIR)/flow/vmu_bank/config.mk FLOW_VARIANT=eco

.PHONY: views-liberty-slow views-liberty-typical views-liberty-fast
views-liberty-slow views-liberty-typical views-liberty-fast: views-liberty-%:
	rm -rf $(VIEWS_CHECK)/$*
	mkdir -p $(VIEWS_CHECK)/$*/results/asap7/vmu_bank/eco
	ln -s $(abspath $(VIEWS_BANK_DB)) $(VIEWS_CHECK)/$*/results/asap7/vmu_bank/eco/6_final.odb
	ln -s $(abspath $(VIEWS_BANK_FLOW_SPEF)) $(VIEWS_CHECK)/$*/results/asap7/vmu_bank/eco/6_final.spef
	printf 'source %s\nwrite_sdc %s\n' $(abspath $(VIEWS_LIBERTY_SCRIPT)) \
	  $(VIEWS_CHECK)/$*/results/asap7/vmu_bank/eco/abstract_$*.sdc > $(VIEWS_CHECK)/$*/write_views.tcl
	@echo "liberty/$*: write path session in $(VIEWS_CHECK)/$*"
	@$(VIEWS_ORFS) WORK_HOME=$(VIEWS_CHECK)/$* ABSTRACT_CORNER=$* ABSTRACT_SOURCE=6_final \
	  RUN_SCRIPT=$(VIEWS_CHECK)/$*/write_views.tcl RUN_LOG_NAME_STEM=abstract_$* run > $(VIEWS_CHECK)/$*/session.log 2>&1 || \
	  { echo "FAIL liberty/$*: the session failed, see $(VIEWS_CHECK)/$*/session.log"; exit 1; }

	@written=$(VIEWS_CHECK)/$*/results/asap7/vmu_bank/eco; status=0; \
	for file in abstract_$*.sdc vmu_bank_$*.lib handoff/vmu_bank_$*.lib vmu_bank_clock_$*.txt $(if $(filter slow,$*),vmu_bank.lef); do \
	  [[ -s $$written/$$file ]] || { echo "FAIL liberty/$*: the session wrote no $$file"; exit 1; }; \
	done; \
	if grep -E '^set_driving_cell .*\[get_ports \{?clk\}?\]' $$written/abstract_$*.sdc; then \
	  echo "FAIL liberty/$*: the write path reads the SDC with a driving cell on clk"; status=1; fi; \
	drivers=$$(grep -c '^set_driving_cell' $$written/abstract_$*.sdc || true); \
	if [[ $$drivers != 0 ]]; then echo "FAIL liberty/$*: $$drivers ports have a driving cell"; status=1; fi; \
	if ! cmp -s $$written/handoff/vmu_bank_$*.lib $(VIEWS_BANK_LIB_$*); then \
	  echo "FAIL liberty/$*: $(VIEWS_BANK_LIB_$*) is not what the write path gives"; status=1; fi; \
	if [[ $* == slow ]] && ! cmp -s $$written/vmu_bank.lef $(VIEWS_BANK_LEF); then \
	  echo "FAIL liberty/$*: $(VIEWS_BANK_LEF) is not what the write path gives"; status=1; fi; \
	echo "liberty/$*: mean clock arrival at the partition's flops $$(cat $$written/vmu_bank_clock_$*.txt) ps"; \
	if [[ $$status == 0 ]]; then echo "PASS liberty/$*: one corner in its own session, no driving cell, view identical"; fi; \
	exit $$status

# ==============================================================================
# BAD INPUTS
# Each check is run once on an input that it must reject, for the reason
# that it must name.
VIEWS_BAD_CHECKS := $(VIEWS_BAD)/checks

.PHONY: views-bad
views-bad:
	rm -rf $(VIEWS_BAD_CHECKS)
	mkdir -p $(VIEWS_BAD_CHECKS)

	$(VIEWS_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell("views_bad"); \
	  macro = layout.create_cell(sys.argv[2]); macro.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 20000, 40000)); \
	  top.insert(db.CellInstArray(macro.cell_index(), db.Trans())); layout.write(sys.argv[1])' \
	  $(VIEWS_BAD_CHECKS)/fakeram7_256x128.gds fakeram7_256x128
	@if $(VIEWS_GDS_CHECK) $(VIEWS_BAD_CHECKS)/fakeram7_256x128.gds=views_bad > $(VIEWS_BAD_CHECKS)/gds.log 2>&1; then \
	  echo "views-bad: the GDS check passed a cell named fakeram7_256x128"; exit 1; fi
	grep 'FAIL gds: .* names fakeram7_256x128' $(VIEWS_BAD_CHECKS)/gds.log

	@if $(VIEWS_MAKE) views VIEWS_OUT=$(VIEWS_BAD_CHECKS)/missing VIEWS_BANK_LEF=$(VIEWS_BAD_CHECKS)/no_such.lef \
	  > $(VIEWS_BAD_CHECKS)/missing.log 2>&1; then echo "views-bad: views passed without the abstract"; exit 1; fi
	grep 'VIEWS_BANK_LEF names .*no_such.lef, which is missing' $(VIEWS_BAD_CHECKS)/missing.log

	$(VIEWS_PYTHON) -c 'import json, os, sys; report = json.load(open(sys.argv[1])); \
	  key = next(path for path in report["inputs"] if os.path.realpath(path) == os.path.realpath(sys.argv[2])); \
	  report["inputs"][key] = "0" * 64; json.dump(report, open(sys.argv[3], "w"))' \
	  $(VIEWS_BANK_REPORT) $(VIEWS_BANK_GDS) $(VIEWS_BAD_CHECKS)/vmu_bank_report.json
	@if $(VIEWS_MAKE) views VIEWS_OUT=$(VIEWS_BAD_CHECKS)/changed VIEWS_BANK_REPORT=$(VIEWS_BAD_CHECKS)/vmu_bank_report.json \
	  > $(VIEWS_BAD_CHECKS)/changed.log 2>&1; then echo "views-bad: views passed a GDS that sign-off did not judge"; exit 1; fi
	grep 'FAIL signed: VIEWS_BANK_GDS .* has changed since the vmu_bank sign-off run' $(VIEWS_BAD_CHECKS)/changed.log

	cp $(VIEWS_BANK_NETLIST) $(VIEWS_BAD_CHECKS)/vmu_bank_edited.v
	echo '// edited after sign-off' >> $(VIEWS_BAD_CHECKS)/vmu_bank_edited.v
	@if $(call views_netlist_check,$(VIEWS_BAD_CHECKS)/vmu_bank_edited.v,$(VIEWS_BANK_SIGNOFF_NETLIST)) > $(VIEWS_BAD_CHECKS)/netlist.log 2>&1; then \
	  echo "views-bad: the netlist check passed an edited netlist"; exit 1; fi
	grep 'FAIL netlist: .*vmu_bank_edited.v is not the netlist that sign-off extracted' $(VIEWS_BAD_CHECKS)/netlist.log

	printf 'module withdrawn;\n  fakeram_256x128 u_ram ();\nendmodule\n' > $(VIEWS_BAD_CHECKS)/withdrawn.v
	@if $(call views_text_check,$(VIEWS_BAD_CHECKS)/withdrawn.v) > $(VIEWS_BAD_CHECKS)/text.log 2>&1; then \
	  echo "views-bad: the text check passed a netlist with fakeram_256x128"; exit 1; fi
	grep 'FAIL text: the files above name a 256x128 macro' $(VIEWS_BAD_CHECKS)/text.log

	sed 's/^set ::bank_abstract 1$$/set ::bank_abstract 0/' $(VIEWS_ABSTRACT_SCRIPT) > $(VIEWS_BAD_CHECKS)/write_abstract_with_drivers.tcl
	! cmp -s $(VIEWS_ABSTRACT_SCRIPT) $(VIEWS_BAD_CHECKS)/write_abstract_with_drivers.tcl
	@if $(VIEWS_MAKE) views-liberty-slow VIEWS_CHECK=$(VIEWS_BAD_CHECKS)/liberty \
	  VIEWS_LIBERTY_SCRIPT=$(VIEWS_BAD_CHECKS)/write_abstract_with_drivers.tcl > $(VIEWS_BAD_CHECKS)/liberty.log 2>&1; then \
	  echo "views-bad: the Liberty check passed a write path with drivers"; exit 1; fi
	grep 'FAIL liberty/slow: the write path reads the SDC with a driving cell on clk' $(VIEWS_BAD_CHECKS)/liberty.log
	grep 'FAIL liberty/slow: .*vmu_bank_slow.lib is not what the write path gives' $(VIEWS_BAD_CHECKS)/liberty.log
	grep 'liberty/slow: mean clock arrival' $(VIEWS_BAD_CHECKS)/liberty.log
	@echo "views-bad: every check failed as it must, logs in $(VIEWS_BAD_CHECKS)"

# ==============================================================================
# WITHDRAWN MACRO
# A one-instance netlist of each spelling of the 256x128 macro is
# synthesized against every Liberty view of the platform copy, and must
# fail. Two controls must pass: a macro that the copy keeps, and the
# platform's own spelling against the platform that the copy is made from.
VIEWS_WITHDRAWN := $(VIEWS_BAD)/withdrawn

# $(1) macro, $(2) platform, $(3) run name
views_withdrawn_synth = \
  mkdir -p $(VIEWS_WITHDRAWN); \
  printf 'module withdrawn;\n  (* keep *) %s u_ram ();\nendmodule\n' $(1) > $(VIEWS_WITHDRAWN)/$(3).v; \
  { for lib in $(2)/lib/NLDM/*.lib; do echo "read_liberty -lib $$lib"; done; \
    echo "read_verilog $(VIEWS_WITHDRAWN)/$(3).v"; echo "synth -top withdrawn"; echo "stat"; } > $(VIEWS_WITHDRAWN)/$(3).ys; \
  yosys -s $(VIEWS_WITHDRAWN)/$(3).ys > $(VIEWS_WITHDRAWN)/$(3).log 2>&1

.PHONY: withdrawn-macro-bad
withdrawn-macro-bad:
	@[[ -s $(VIEWS_PLATFORM)/config.mk ]] || { echo "withdrawn-macro-bad: no platform copy at $(VIEWS_PLATFORM) (make setup)"; exit 1; }
	rm -rf $(VIEWS_WITHDRAWN)

	$(call views_withdrawn_synth,fakeram_256x64,$(VIEWS_PLATFORM),kept_macro)
	grep -E '^ +1 +fakeram_256x64$$' $(VIEWS_WITHDRAWN)/kept_macro.log
	$(call views_withdrawn_synth,fakeram_256x128,$(VIEWS_SOURCE_PLATFORM),source_platform)
	grep -E '^ +1 +fakeram_256x128$$' $(VIEWS_WITHDRAWN)/source_platform.log

	@for macro in fakeram_256x128 fakeram7_256x128; do \
	  if $(call views_withdrawn_synth,$$macro,$(VIEWS_PLATFORM),$$macro); then \
	    echo "withdrawn-macro-bad: $$macro synthesized against the platform copy"; exit 1; fi; \
	  grep -E "^ERROR: Module [^ ]*$$macro' referenced in module [^ ]*withdrawn' in cell [^ ]*u_ram' is not part of the design" \
	    $(VIEWS_WITHDRAWN)/$$macro.log; \
	done
	@echo "withdrawn-macro-bad: both spellings fail against the platform copy, logs in $(VIEWS_WITHDRAWN)"
