# ----------------------------------------------------------------------------
# Makefile: build, test and sign-off of Elazig-NR
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8

.DEFAULT_GOAL := views

# Tool command lines, then each area's targets
include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

# ============================================================================
# Tests run by continuous integration
# ============================================================================
.PHONY: test

test:
	@bash scripts/ci_test.sh
