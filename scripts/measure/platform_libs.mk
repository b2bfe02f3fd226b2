include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/common.mk
include $(PLATFORM_DIR)/config.mk

.PHONY: print
print:
	@echo $($(LIST))
