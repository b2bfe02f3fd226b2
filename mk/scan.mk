# ==============================================================================
# SCAN FLUSH
# A shift through every chain of the routed netlists. Any netlist or
# database of a stage after the stitch can stand in for the final one.
SCAN_OUT := $(CURDIR)/build/scan
SCAN_BANK_RESULTS := $(CURDIR)/build/vmu_bank/results/asap7/vmu_bank/base
SCAN_TOP_RESULTS := $(CURDIR)/build/gyor_vmu/results/asap7/gyor_vmu/base

SCAN_BANK_NETLIST ?= $(CURDIR)/build/vmu_bank/results/asap7/vmu_bank/eco/6_final.v
SCAN_BANK_LISTING ?= $(CURDIR)/build/vmu_bank/results/asap7/vmu_bank/eco/scan_chains.txt
SCAN_TOP_NETLIST ?= $(CURDIR)/build/gyor_vmu/results/asap7/gyor_vmu/trim/6_final.v
SCAN_TOP_LISTING ?= $(CURDIR)/build/gyor_vmu/results/asap7/gyor_vmu/trim/scan_chains.txt

SCAN_FLUSH := scripts/scan_flush.py

.PHONY: scan-flush-bank scan-flush-top scan-flush-bad
scan-flush-bank:
	$(SCAN_FLUSH) bank --netlist $(SCAN_BANK_NETLIST) --listing $(SCAN_BANK_LISTING) --out $(SCAN_OUT)/bank

scan-flush-top:
	$(SCAN_FLUSH) top --netlist $(SCAN_TOP_NETLIST) --listing $(SCAN_TOP_LISTING) \
	  --bank-netlist $(SCAN_BANK_NETLIST) --bank-listing $(SCAN_BANK_LISTING) --out $(SCAN_OUT)/top

# Two SI pins swapped, two flops exchanged, an open SI, a tied SI and two
# names swapped in the listing. The clean partition runs first, and each bad
# input must then fail in the shift.
scan-flush-bad:
	$(SCAN_FLUSH) bank --bad --netlist $(SCAN_BANK_NETLIST) --listing $(SCAN_BANK_LISTING) --out $(SCAN_OUT)/bad
