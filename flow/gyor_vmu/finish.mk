# GDS
export ADDITIONAL_GDS = $(BANK_RESULTS)/6_final.gds
