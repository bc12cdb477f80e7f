# ============================================================================
# Makefile : MKLU build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
SIGNOFF      ?= signoff

.PHONY: all help test mutants early early-part early-top ci model signoff

all: help

help:
	@echo "make test      RTL checks and the testbench under the sign-off command"
	@echo "make test-mode-clear   the bench's check of a clear with a mode or seed change alone (part of registers)"
	@echo "make early     constraint and tap checks of every level before routing"
	@echo "make ci        what CI runs: test, early, flow at full size, equivalence, floorplan check"
	@echo "make check-route-part  router violations and extracted slack of the routed partition"
	@echo "make conformance       manufacturability rules on the routed levels"
	@echo "make slvt-share        SLVT share of cells on each level and the unit"
	@echo "make scan-part         scan shift through every chain of the routed partition"
	@echo "make four-state        no control output unknown after reset"
	@echo "make flat-timing       flat timing and clock tree of all levels, both corners and modes"
	@echo "make model     Murphi protocol models (not in CI)"
	@echo "make signoff   full rebuild of every level and the whole sign-off"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of each level in $(BUILD)/handoff"
	@echo "make check-views       hand-off views of each level against its own routed timing"

# tool-specific rules: synthesis, layout, equivalence
-include tools/synthesis.mk
-include tools/layout.mk
-include tools/equivalence.mk
-include tools/simulation.mk
-include scripts/conformance.mk
-include scripts/flat.mk

# ----------------------------------------------------------------------------
# function checks
# ----------------------------------------------------------------------------

# The partition is tested where it stands, by the top's bench, so its own
# run checks the lock, its design file and its coverage by that bench.
test:
	$(SIGNOFF) run signoff/mklu.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/mklu.test
	$(SIGNOFF) run signoff/mklu_part.toml --only lock,design,coverage --out $(BUILD)/signoff/mklu_part.test

mutants:
	$(SIGNOFF) run signoff/mklu.toml --only mutants --out $(BUILD)/signoff/mklu.mutants

# STATUS across a clear written together with a change of mode or seed, the
# part mode_clear of the sign-off run registers, run alone.
test-mode-clear: BENCH_PART := mode_clear
test-mode-clear: bench-registers

.PHONY: test-mode-clear

# ----------------------------------------------------------------------------
# constraints before routing
# ----------------------------------------------------------------------------

early: early-part early-top

# The partition is judged on its placed layout, with taps; the top on its
# synthesized netlist until it places.
early-part: $(BUILD)/layout/mklu_part/4_place.done
	$(SIGNOFF) run signoff/mklu_part.toml --early $(BUILD)/layout/mklu_part/4_place.def --out $(BUILD)/signoff/mklu_part.early

early-top: $(BUILD)/synth/mklu/mklu.v
	$(SIGNOFF) run signoff/mklu.toml --early $(BUILD)/synth/mklu/mklu.v --out $(BUILD)/signoff/mklu.early

# ----------------------------------------------------------------------------
# routed levels
# ----------------------------------------------------------------------------

check-route-part: $(BUILD)/layout/mklu_part/8_final.done
	python3 scripts/check_route.py mklu_part --drc $(BUILD)/layout/mklu_part/reports/eco_drc.rpt \
	  --log $(BUILD)/layout/mklu_part/logs/8_final.log \
	  --electrical $(BUILD)/layout/mklu_part/reports/final_electrical.rpt

check-route-top: $(BUILD)/layout/mklu/8_final.done
	python3 scripts/check_route.py mklu --drc $(BUILD)/layout/mklu/reports/eco_drc.rpt \
	  --log $(BUILD)/layout/mklu/logs/8_final.log \
	  --electrical $(BUILD)/layout/mklu/reports/final_electrical.rpt

.PHONY: check-route-part check-route-top

# SLVT is at most 25% of cells, on each level and on the unit with its six
# partitions. The self-test must see a netlist over the share fail.
SLVT_LIMIT := 25

slvt-share: $(BUILD)/layout/mklu_part/8_final.done $(BUILD)/layout/mklu/8_final.done
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --copies mklu_part=6 \
	  --netlist mklu=$(BUILD)/layout/mklu/final.v --netlist mklu_part=$(BUILD)/layout/mklu_part/final.v

slvt-selftest:
	@status=0; python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) \
	  --netlist mostly_slvt=tests/cases/slvt/mostly_slvt.v || status=$$?; \
	if [ $$status = 1 ]; then echo "slvt-selftest: netlist over the share caught"; \
	else echo "slvt-selftest: netlist over the share NOT caught (exit $$status)"; exit 1; fi

.PHONY: slvt-share slvt-selftest

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, timing view of each corner, netlist, parasitics and the
# constraints of each mode, one folder a level, with the manufacturability
# rule script and each level's conformance report. The top's folder also
# holds the constraints that the chip adds when it times the top's view.
HANDOFF := $(BUILD)/handoff
HANDOFF_PART = $(addprefix $(BUILD)/layout/mklu_part/,final.gds mklu_part.lef mklu_part_slow.lib \
                 mklu_part_typical.lib mklu_part_fast.lib final.v final.spef) \
               constraints/mklu_part_func.sdc constraints/mklu_part_shift.sdc
HANDOFF_TOP  = $(addprefix $(BUILD)/layout/mklu/,final.gds mklu.lef mklu_slow.lib \
                 mklu_typical.lib mklu_fast.lib final.v final.spef) \
               constraints/mklu_func.sdc constraints/mklu_shift.sdc constraints/mklu_view_axil.sdc

# The final stage of each level writes its netlist and parasitics.
$(BUILD)/layout/mklu_part/final.v $(BUILD)/layout/mklu_part/final.spef: $(BUILD)/layout/mklu_part/8_final.done
$(BUILD)/layout/mklu/final.v $(BUILD)/layout/mklu/final.spef: $(BUILD)/layout/mklu/8_final.done

handoff: $(HANDOFF_PART) $(HANDOFF_TOP) conformance
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mklu_part $(HANDOFF)/mklu
	cp $(HANDOFF_PART) $(BUILD)/layout/mklu_part/reports/conformance.rpt $(HANDOFF)/mklu_part/
	cp $(HANDOFF_TOP) $(BUILD)/layout/mklu/reports/conformance.rpt $(HANDOFF)/mklu/
	cp flow/rules.tcl $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST

# ----------------------------------------------------------------------------
# sign-off
# ----------------------------------------------------------------------------

# Rebuilds every level to GDS, runs the sign-off command on each and the
# project's own checks, and fails unless all of them pass. SIGNOFF_RECORD
# names the levels whose figures are written anew (make signoff
# SIGNOFF_RECORD=mklu).
signoff:
	BUILD=$(BUILD) SIGNOFF_RECORD="$(SIGNOFF_RECORD)" bash scripts/signoff.sh

.PHONY: handoff

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# protocol models
# ----------------------------------------------------------------------------

model:
	bash model/murphi/run_models.sh $(BUILD)/model

# ----------------------------------------------------------------------------
# hand-off view checks
# ----------------------------------------------------------------------------

# Each level's abstract is held to its routed database, and each corner's
# timing view to the level's routed netlist at every port. VIEWS_LAYOUT
# names another layout folder with the same level folders, such as a
# frozen run. The tolerance is derived in the integration notes, section 4.
VIEWS_LAYOUT    ?= $(BUILD)/layout
VIEWS_LEVELS    ?= mklu_part mklu
VIEWS_CORNERS   ?= slow typical fast
VIEWS_OUT       ?= $(BUILD)/views_check
VIEWS_TOLERANCE ?= 3.0
VIEWS_CHIP_SDC  ?= constraints/mklu_view_axil.sdc
VIEWS_SELFTEST  := $(BUILD)/views_selftest

check-views: $(if $(filter $(BUILD)/layout,$(VIEWS_LAYOUT)),abstract-part abstract-top)
	@$(call views_check,$(VIEWS_LAYOUT),$(VIEWS_LEVELS),$(VIEWS_CORNERS),$(VIEWS_OUT))

# A copy of the partition's slow view with the late arc of bank_pop[0]
# 20 ps later, and of its abstract with that pin moved one track east,
# must both fail at that pin.
check-views-selftest:
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)/views
	@python3 scripts/views_tamper.py --pin 'bank_pop[0]' \
	  --liberty $(VIEWS_LAYOUT)/mklu_part/mklu_part_slow.lib $(VIEWS_SELFTEST)/views/mklu_part_slow.lib \
	  --lef $(VIEWS_LAYOUT)/mklu_part/mklu_part.lef $(VIEWS_SELFTEST)/views/mklu_part.lef
	@status=0; ($(call views_check,$(VIEWS_LAYOUT),mklu_part,slow,$(VIEWS_SELFTEST)/check,$(VIEWS_SELFTEST)/views/mklu_part_slow.lib,$(VIEWS_SELFTEST)/views/mklu_part.lef)) \
	  > $(VIEWS_SELFTEST)/check.log || status=$$?; \
	cat $(VIEWS_SELFTEST)/check.log; \
	if [ $$status = 1 ] && grep -q '^FAIL  mklu_part slow setup: .* at bank_pop\[0\]' $(VIEWS_SELFTEST)/check.log \
	   && grep -q '^FAIL  mklu_part lef: .*bank_pop\[0\]' $(VIEWS_SELFTEST)/check.log; then \
	  echo "check-views-selftest: shifted arc and moved pin caught"; \
	else echo "check-views-selftest: shifted arc or moved pin NOT caught (exit $$status)"; exit 1; fi

.PHONY: check-views check-views-selftest
