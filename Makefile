# ==============================================================================
# Makefile                          Rothesay-DMEM build entry points
# ==============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help
BUILD        ?= build

include $(sort $(wildcard mk/*.mk))

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

.PHONY: help
