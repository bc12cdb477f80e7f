# ============================================================================
# Makefile : MKLU build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
SIGNOFF      ?= signoff

.PHONY: all help test early ci model signoff clean-signoff

all: help

help:
	@echo "make test      RTL checks and the testbench under the sign-off command"
	@echo "make early     constraint and tap checks of every level before routing"
	@echo "make ci        what CI runs: test, early, flow at full size, equivalence, floorplan check"
	@echo "make model     Murphi protocol models (not in CI)"
	@echo "make signoff   full rebuild of every level and the whole sign-off"

# tool-specific rules: synthesis, layout, equivalence
-include tools/synthesis.mk
-include tools/layout.mk
-include tools/equivalence.mk

# ----------------------------------------------------------------------------
# function checks
# ----------------------------------------------------------------------------

test:
	$(SIGNOFF) run signoff/mklu.toml --only lock,design,bench --out $(BUILD)/signoff/mklu.test
	$(SIGNOFF) run signoff/mklu_part.toml --only lock,design --out $(BUILD)/signoff/mklu_part.test

# ----------------------------------------------------------------------------
# protocol models
# ----------------------------------------------------------------------------

model:
	bash model/murphi/run_models.sh $(BUILD)/model
