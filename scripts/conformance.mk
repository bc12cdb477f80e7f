# ============================================================================
# conformance.mk : manufacturability rules on the routed levels
# ============================================================================

CONFORMANCE_RUN    = $(LAYOUT_PNR) -no_splash -threads $(LAYOUT_THREADS) -exit
CONFORMANCE_BUILD := build/conformance
CONFORMANCE_LEVELS = $(LAYOUT_PART_DIR) $(if $(wildcard $(LAYOUT_TOP_DIR)/8_final.odb),$(LAYOUT_TOP_DIR))
CONFORMANCE_GDS    = $(addsuffix /final.gds,$(CONFORMANCE_LEVELS))

# ----------------------------------------------------------------------------
# Report of each level
# ----------------------------------------------------------------------------

# A rule that fails is open, not failed, where signoff/pending lists it as
# conformance/LEVEL/RULE with its figure. A level that could not be checked
# (exit 2) always fails. The stream of each level is held to its outline as
# well, because the chip places the block by its outline alone.
conformance: $(LAYOUT_PART_DIR)/8_final.done $(CONFORMANCE_GDS)
	@status=0; for dir in $(CONFORMANCE_LEVELS); do \
	  if [ $$dir = $(LAYOUT_TOP_DIR) ]; then settings='$(LAYOUT_TOP_SETTINGS)'; else settings='$(LAYOUT_PART_SETTINGS)'; fi; \
	  level=$$(basename $$dir); \
	  mkdir -p $$dir/logs $$dir/reports; \
	  result=0; env $$settings $(LAYOUT_ENV) LAYOUT_IN_DB=$$dir/8_final.odb CONFORMANCE_REPORT=$$dir/reports/conformance.rpt \
	    $(CONFORMANCE_RUN) scripts/conformance.tcl > $$dir/logs/conformance.log 2>&1 || result=$$?; \
	  if [ $$result -le 1 ]; then \
	    outline=0; $(LAYOUT_PYTHON) scripts/gds_outline.py --gds $$dir/final.gds --def $$dir/8_final.def \
	      --report $$dir/reports/conformance.rpt > $$dir/logs/gds_outline.log 2>&1 || outline=$$?; \
	    if [ $$outline = 1 ]; then result=1; elif [ $$outline != 0 ]; then result=2; tail -3 $$dir/logs/gds_outline.log; fi; \
	  fi; \
	  cat $$dir/reports/conformance.rpt 2>/dev/null || tail -5 $$dir/logs/conformance.log; \
	  if [ $$result = 1 ]; then \
	    for rule in $$(awk '$$1 == "FAIL" { print $$2 }' $$dir/reports/conformance.rpt); do \
	      if grep -qE "^conformance/$$level/$$rule\\s" signoff/pending; then \
	        echo "OPEN  conformance/$$level/$$rule is listed in signoff/pending"; \
	      else status=1; fi; \
	    done; \
	  elif [ $$result != 0 ]; then status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Self-test on broken copies of the partition
# ----------------------------------------------------------------------------

# Each case breaks one rule in a copy of the routed partition. Its rule must
# turn to FAIL, or change its count where the layout already fails it, and
# the other rules must keep their verdicts.
CONFORMANCE_CASES := reserve:reserved_tracks padding:padding trunk:clock_trunk_layers ceiling:clock_trunk_layers

# $(call conformance_part,NAME,INPUT)
define conformance_part
status=0; env $(LAYOUT_PART_SETTINGS) $(LAYOUT_ENV) LAYOUT_IN_DB= $(2) \
  CONFORMANCE_REPORT=$(CONFORMANCE_BUILD)/$(1).rpt $(CONFORMANCE_RUN) scripts/conformance.tcl \
  > $(CONFORMANCE_BUILD)/$(1).log 2>&1 || status=$$?; echo $$status > $(CONFORMANCE_BUILD)/$(1).status
endef

conformance_verdicts = grep -E '^(PASS|FAIL)' $(CONFORMANCE_BUILD)/$(1).rpt | awk -v rule=$(2) '$$2 != rule { print $$1, $$2 }'

conformance-selftest: $(LAYOUT_PART_DIR)/8_final.done $(LAYOUT_PART_DIR)/final.gds
	@mkdir -p $(CONFORMANCE_BUILD)
	@cp $(LAYOUT_PART_DIR)/8_final.odb $(CONFORMANCE_BUILD)/original.odb
	@cp $(LAYOUT_PART_DIR)/8_final.def $(CONFORMANCE_BUILD)/original.def
	@$(call conformance_part,original,LAYOUT_IN_DB=$(CONFORMANCE_BUILD)/original.odb)
	@if [ "$$(cat $(CONFORMANCE_BUILD)/original.status)" = 2 ] || [ ! -f $(CONFORMANCE_BUILD)/original.rpt ]; then \
	  echo "conformance-selftest: original not checked"; tail -5 $(CONFORMANCE_BUILD)/original.log; exit 1; fi
	@echo "conformance-selftest: original exits $$(cat $(CONFORMANCE_BUILD)/original.status)"
	@cut -c1-150 $(CONFORMANCE_BUILD)/original.rpt
	@failed=0; for case in $(CONFORMANCE_CASES); do \
	  name=$${case%%:*}; rule=$${case#*:}; \
	  env LAYOUT_IN_DB=$(CONFORMANCE_BUILD)/original.odb CONFORMANCE_BREAK=$$name \
	    CONFORMANCE_OUT_DB=$(CONFORMANCE_BUILD)/$$name.odb \
	    $(CONFORMANCE_RUN) tests/cases/conformance/break_layout.tcl > $(CONFORMANCE_BUILD)/$$name.break.log 2>&1 \
	    || { echo "conformance-selftest: $$name not built"; failed=1; continue; }; \
	  $(call conformance_part,$$name,LAYOUT_IN_DB=$(CONFORMANCE_BUILD)/$$name.odb); \
	  line=$$(grep -E "^(PASS|FAIL) +$$rule " $(CONFORMANCE_BUILD)/$$name.rpt 2>/dev/null || true); \
	  before=$$(grep -E "^(PASS|FAIL) +$$rule " $(CONFORMANCE_BUILD)/original.rpt); \
	  if [ "$$(cat $(CONFORMANCE_BUILD)/$$name.status)" = 1 ] && [[ $$line == FAIL* ]] && [ "$$line" != "$$before" ] \
	     && [ "$$($(call conformance_verdicts,$$name,$$rule))" = "$$($(call conformance_verdicts,original,$$rule))" ]; then \
	    echo "conformance-selftest: $$name caught: $$(echo "$$line" | cut -c1-120)"; \
	  else \
	    echo "conformance-selftest: $$name NOT caught: $${line:-no report}"; failed=1; \
	  fi; \
	done; \
	rm -f $(CONFORMANCE_BUILD)/outline.rpt; \
	$(LAYOUT_PYTHON) tests/cases/conformance/break_gds.py $(LAYOUT_PART_DIR)/final.gds $(CONFORMANCE_BUILD)/outline.gds \
	  && { $(LAYOUT_PYTHON) scripts/gds_outline.py --gds $(CONFORMANCE_BUILD)/outline.gds --def $(CONFORMANCE_BUILD)/original.def \
	         --report $(CONFORMANCE_BUILD)/outline.rpt > /dev/null; test $$? = 1; } \
	  && grep -q '^FAIL  gds_outline .* 19/0 0.020 um south' $(CONFORMANCE_BUILD)/outline.rpt \
	  && echo "conformance-selftest: outline caught: $$(cut -c1-120 $(CONFORMANCE_BUILD)/outline.rpt)" \
	  || { echo "conformance-selftest: outline NOT caught"; failed=1; }; \
	$(call conformance_part,absent,LAYOUT_IN_DB=$(CONFORMANCE_BUILD)/absent.odb); \
	if [ "$$(cat $(CONFORMANCE_BUILD)/absent.status)" = 2 ] && grep -q '^ERROR' $(CONFORMANCE_BUILD)/absent.rpt; then \
	  echo "conformance-selftest: absent database reported unchecked"; \
	else \
	  echo "conformance-selftest: absent database NOT reported"; failed=1; \
	fi; \
	$(call conformance_part,original_def,LAYOUT_IN_DEF=$(CONFORMANCE_BUILD)/original.def); \
	if diff <(tail -n +2 $(CONFORMANCE_BUILD)/original.rpt) <(tail -n +2 $(CONFORMANCE_BUILD)/original_def.rpt) > /dev/null; then \
	  echo "conformance-selftest: DEF gives the same report"; \
	else \
	  echo "conformance-selftest: DEF report DIFFERS"; failed=1; \
	fi; \
	exit $$failed

.PHONY: conformance conformance-selftest
