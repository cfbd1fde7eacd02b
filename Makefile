# ==============================================================================
# Makefile                          Rothesay-DMEM build entry points
# ==============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help
BUILD        ?= build

# Recipes call make through SUBMAKE, not MAKE: make runs every recipe line
# that names MAKE even under -n, and 'make -n signoff' once started a whole
# sign-off run beside the router, whose memory then ran out.
SUBMAKE      := $(MAKE)

include $(sort $(wildcard mk/*.mk))

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

.PHONY: help
