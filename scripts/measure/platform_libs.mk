# Prints one of the platform's library lists, with the project's flavours.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/common.mk
include $(PLATFORM_DIR)/config.mk

.PHONY: print
print:
	@echo $($(LIST))
