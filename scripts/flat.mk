# ============================================================================
# flat.mk : flat timing and clock tree of the unit with its partitions
# ============================================================================

FLAT_BUILD  := $(BUILD)/flat
FLAT_TIMER  := sta -no_init -no_splash -threads 1 -exit
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_RUNS   := slow_func slow_shift fast_func fast_shift

# The top's files default to its routed hand-off files. Until they exist,
# name a netlist and parasitics of an earlier stage, and say so in FLAT_NOTE.
FLAT_TOP_NETLIST  ?= $(LAYOUT_TOP_DIR)/final.v
FLAT_TOP_SPEF     ?= $(LAYOUT_TOP_DIR)/final.spef
FLAT_PART_NETLIST ?= $(LAYOUT_PART_DIR)/final.v
FLAT_PART_SPEF    ?= $(LAYOUT_PART_DIR)/final.spef
FLAT_NOTE         ?=

FLAT_UNANNOTATED_LIMIT ?= 10

# A session holds up to 6.5 GB, so they run one at a time unless the
# machine has room for more.
FLAT_JOBS ?= 1

FLAT_LIBS_slow  = $(LAYOUT_SS_LIBS) $(LAYOUT_MACRO_LIBS)
FLAT_LIBS_fast  = $(LAYOUT_FF_LIBS) $(LAYOUT_MACRO_LIBS)
FLAT_SDC_func  := constraints/mklu_func.sdc
FLAT_SDC_shift := constraints/mklu_shift.sdc

flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode   = $(word 2,$(subst _, ,$(1)))

# $(call flat_session,OUT,CORNER,MODE,SETTINGS)
define flat_session
mkdir -p $(1); env FLAT_OUT=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_SDC=$(FLAT_SDC_$(3)) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_NOTE="$(FLAT_NOTE)" $(4) \
  $(FLAT_TIMER) $(FLAT_SCRIPT) > $(1)/session.log 2>&1
endef

# ----------------------------------------------------------------------------
# Four sessions, one corner and one mode each
# ----------------------------------------------------------------------------

# A session passes only when it exits cleanly and its report ends in PASS,
# so a crash or a report cut short fails.
flat-run-%:
	@status=0; $(call flat_session,$(FLAT_BUILD)/$*,$(call flat_corner,$*),$(call flat_mode,$*)) \
	  || status=$$?; \
	if [ ! -f $(FLAT_BUILD)/$*/timing.rpt ]; then \
	  echo "FAIL  $* no report, session exit $$status"; tail -5 $(FLAT_BUILD)/$*/session.log; exit 1; fi; \
	{ grep -E '^(PASS|FAIL|INFO)' $(FLAT_BUILD)/$*/timing.rpt || true; } | sed 's/^/$*  /'; \
	if [ $$status != 0 ] || ! tail -1 $(FLAT_BUILD)/$*/timing.rpt | grep -q '^PASS'; then exit 1; fi

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_RUNS:%=flat-run-%) > $(FLAT_BUILD)/runs.log 2>&1 \
	  || status=$$?; \
	cat $(FLAT_BUILD)/runs.log; \
	for run in $(FLAT_RUNS); do tail -1 $(FLAT_BUILD)/$$run/timing.rpt 2>/dev/null || echo "FAIL  $$run no report"; done; \
	exit $${status:-0}

# ----------------------------------------------------------------------------
# Self-test on broken inputs
# ----------------------------------------------------------------------------

# Each case breaks inputs of the baseline session, and every check named
# after its colon must turn to FAIL, or change its figures where the
# baseline already fails it, and the session must exit with 1. The
# constraint breaks of one case reach different checks, which saves a
# session each. A finished run of flat-timing can stand as the baseline
# (FLAT_SELFTEST_BASELINE=build/flat/fast_shift).
FLAT_SELFTEST          := $(FLAT_BUILD)/selftest
FLAT_SELFTEST_RUN      ?= fast_shift
FLAT_SELFTEST_BASELINE ?= $(FLAT_SELFTEST)/baseline
FLAT_SELFTEST_CASES    := absent_spef:inputs absent_netlist:inputs \
                          constraints:hold,constrained,clock_slew period:setup,annotation \
                          insertion:insertion_core skew:skew_core
flat_case_names = $(foreach case,$(FLAT_SELFTEST_CASES),$(firstword $(subst :, ,$(case))))

flat_selftest_corner = $(call flat_corner,$(FLAT_SELFTEST_RUN))
flat_selftest_mode   = $(call flat_mode,$(FLAT_SELFTEST_RUN))

# broken constraints, edited from or appended to the baseline's
#
# The insertion case derates the clock's wires as well as its cells, since
# cells alone left the fast corner under its limit (581 of 640 ps). Its
# factor stays under 2.0, above which the timer warns on reading.
flat_break_constraints = grep -v 'set_output_delay' | cat - <(echo 'set_clock_uncertainty -hold 2000 [all_clocks]') \
                           <(echo 'set_max_transition -clock_path 5 [all_clocks]')
flat_break_period      = sed -E 's/^(set (core|scan)_period) .*/\1 200/'
flat_break_insertion   = cat - <(echo 'set_timing_derate -late 1.9 -clock')
flat_break_skew        = cat - <(printf '%s\n' 'set first_tree {}' \
                           'foreach cell [get_cells -hierarchical clkbuf*] {' \
                           '  if {[string match {g_part\[0\].u_part/*} [get_full_name $$cell]]} { lappend first_tree $$cell }' \
                           '}' 'set_timing_derate -late 5.0 -cell_delay -clock $$first_tree')

$(FLAT_SELFTEST)/%.sdc: $(FLAT_SDC_$(flat_selftest_mode)) scripts/flat.mk
	@mkdir -p $(FLAT_SELFTEST)
	{ $(flat_break_$*); } < $< > $@

# a copy of the partition's parasitics without its first 50 nets
$(FLAT_SELFTEST)/unannotated.spef: $(FLAT_PART_SPEF)
	@mkdir -p $(FLAT_SELFTEST)
	awk '/^\*D_NET/ { nets++ } nets >= 1 && nets <= 50 { next } { print }' $< > $@

flat_case_settings = $(strip \
  $(if $(filter absent_spef,$(1)),FLAT_PART_SPEF=$(FLAT_SELFTEST)/absent.spef) \
  $(if $(filter absent_netlist,$(1)),FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/absent.v) \
  $(if $(filter period,$(1)),FLAT_PART_SPEF=$(FLAT_SELFTEST)/unannotated.spef) \
  $(if $(filter constraints period insertion skew,$(1)),FLAT_SDC=$(FLAT_SELFTEST)/$(1).sdc))

flat-case-%:
	@status=0; $(call flat_session,$(FLAT_SELFTEST)/$*,$(flat_selftest_corner),$(flat_selftest_mode),$(call flat_case_settings,$*)) \
	  || status=$$?; echo $$status > $(FLAT_SELFTEST)/$*/status

FLAT_SELFTEST_INPUTS = $(foreach case,constraints period insertion skew,$(FLAT_SELFTEST)/$(case).sdc) \
                       $(FLAT_SELFTEST)/unannotated.spef

flat-timing-selftest: $(FLAT_SELFTEST_INPUTS)
	@rm -rf $(addprefix $(FLAT_SELFTEST)/,$(flat_case_names)) \
	  $(if $(filter $(FLAT_SELFTEST)/baseline,$(FLAT_SELFTEST_BASELINE)),$(FLAT_SELFTEST)/baseline)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) \
	  $(if $(filter $(FLAT_SELFTEST)/baseline,$(FLAT_SELFTEST_BASELINE)),flat-case-baseline) \
	  $(addprefix flat-case-,$(flat_case_names)) > $(FLAT_SELFTEST)/cases.log 2>&1
	@failed=0; baseline=$(FLAT_SELFTEST_BASELINE)/timing.rpt; \
	if [ ! -f $$baseline ]; then echo "flat-timing-selftest: baseline has no report"; exit 1; fi; \
	echo "flat-timing-selftest: baseline $$baseline"; \
	{ grep -E '^(PASS|FAIL|INFO)' $$baseline || true; } | sed 's/^/  /'; \
	for case in $(FLAT_SELFTEST_CASES); do \
	  name=$${case%%:*}; \
	  for check in $$(echo $${case#*:} | tr , ' '); do \
	    before=$$(grep -E "^(PASS|FAIL|INFO) +$$check " $$baseline || true); \
	    after=$$(grep -E "^(PASS|FAIL|INFO) +$$check " $(FLAT_SELFTEST)/$$name/timing.rpt 2>/dev/null || true); \
	    if [ -z "$$before" ] && [ $$check != inputs ]; then \
	      echo "flat-timing-selftest: $$name has no $$check line in the baseline"; failed=1; \
	    elif [ "$$(cat $(FLAT_SELFTEST)/$$name/status)" = 1 ] && [[ $$after == FAIL* ]] && [ "$$after" != "$$before" ]; then \
	      echo "flat-timing-selftest: $$name caught: $$after"; \
	    else \
	      echo "flat-timing-selftest: $$name NOT caught: $${after:-no $$check line}"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

.PHONY: flat-timing flat-timing-selftest
