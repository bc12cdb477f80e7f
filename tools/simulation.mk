# ============================================================================
# simulation.mk : scan shift, four-state and bench runs with poppy
# ============================================================================

BUILD       ?= build
SIM         ?= poppy
SIM_THREADS ?= 4
SIM_PYTHON  ?= python3
SIM_DIR     := $(BUILD)/sim

# The runs are zero-delay, so the cell models' specify blocks are left out.
SIM_OPTIONS := -nospecify --threads $(SIM_THREADS)

sim_design_files = $(shell $(SIM_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: scan-part scan-top scan-part-fault four-state four-state-part four-state-fault

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS      := $(SIM_DIR)/cells.v
SIM_MACROS     := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv

$(SIM_CELLS): sim/cell_models.py
	mkdir -p $(@D)
	$(SIM_PYTHON) sim/cell_models.py --kit $(SIM_KIT_MODELS) --out $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The routed netlists are no prerequisite, so a scan run never starts a
# layout. Each run traces its chains afresh and compares them with the
# stitch reports of the layout.
SIM_PART_LAYOUT := $(BUILD)/layout/mklu_part
SIM_TOP_LAYOUT  := $(BUILD)/layout/mklu

SCAN_PART_OPTIONS := --netlist $(SIM_PART_LAYOUT)/final.v --top mklu_part --clock core_clk \
                     --tie "rst_n=1'b1" \
                     --report mklu_part=$(SIM_PART_LAYOUT)/reports/scan_chains.txt

SCAN_TOP_OPTIONS  := --netlist $(SIM_TOP_LAYOUT)/final.v --netlist $(SIM_PART_LAYOUT)/final.v \
                     --top mklu --clock scan_clk \
                     --tie "test_mode=1'b1" --tie "core_rst_n=1'b1" --tie "cfg_rst_n=1'b1" \
                     --report mklu=$(SIM_TOP_LAYOUT)/reports/scan_chains.txt \
                     --report mklu_part=$(SIM_PART_LAYOUT)/reports/scan_chains.txt

# $(call scan_prepare,RUN,OPTIONS)
define scan_prepare
	rm -rf $(SIM_DIR)/$(1)
	$(SIM_PYTHON) sim/scan_shift.py $(2) --out $(SIM_DIR)/$(1)
endef

# $(call scan_simulate,RUN)
scan_simulate = $(SIM) sim $(SIM_OPTIONS) $(SIM_CELLS) $(SIM_MACROS) -f $(SIM_DIR)/$(1)/netlist.f \
                +incdir+$(SIM_DIR)/$(1) sim/scan_shift_tb.sv --top scan_shift_tb > $(SIM_DIR)/$(1)/sim.log 2>&1

scan-part: $(SIM_CELLS)
	$(call scan_prepare,scan_part,$(SCAN_PART_OPTIONS))
	$(call scan_simulate,scan_part) || { tail -20 $(SIM_DIR)/scan_part/sim.log; exit 1; }
	grep -E '^scan' $(SIM_DIR)/scan_part/sim.log

scan-top: $(SIM_CELLS)
	$(call scan_prepare,scan_top,$(SCAN_TOP_OPTIONS))
	$(call scan_simulate,scan_top) || { tail -20 $(SIM_DIR)/scan_top/sim.log; exit 1; }
	grep -E '^scan' $(SIM_DIR)/scan_top/sim.log

# A copy of the partition netlist with one scan input tied low, in the
# middle of the middle chain. The run must fail on that chain alone.
scan-part-fault: $(SIM_CELLS)
	$(call scan_prepare,scan_part_fault,$(SCAN_PART_OPTIONS) --cut)
	if $(call scan_simulate,scan_part_fault); then \
	  echo "scan: the cut chain passed"; exit 1; \
	fi
	grep -E 'errors|scan shift' $(SIM_DIR)/scan_part_fault/sim.log
	grep -q 'scan shift: 9 passed, 1 failed' $(SIM_DIR)/scan_part_fault/sim.log

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

SIM_TOP_FILES = $(call sim_design_files,design.json)

# $(call four_state_simulate,RUN,FILES,BENCH,TOP)
four_state_simulate = mkdir -p $(SIM_DIR)/$(1) && \
                      $(SIM) sim $(SIM_OPTIONS) $(SIM_CELLS) $(2) $(SIM_MACROS) $(3) --top $(4) > $(SIM_DIR)/$(1)/sim.log 2>&1

four-state: $(SIM_CELLS)
	$(call four_state_simulate,four_state,$(SIM_TOP_FILES),sim/four_state_tb.sv,four_state_tb) \
	  || { tail -20 $(SIM_DIR)/four_state/sim.log; exit 1; }
	grep -E '^four-state' $(SIM_DIR)/four_state/sim.log

four-state-part: $(SIM_CELLS)
	$(call four_state_simulate,four_state_part,rtl/mklu_pkg.sv $(SIM_PART_LAYOUT)/final.v,sim/four_state_part_tb.sv,four_state_part_tb) \
	  || { tail -20 $(SIM_DIR)/four_state_part/sim.log; exit 1; }
	grep -E 'four-state|not counted' $(SIM_DIR)/four_state_part/sim.log

# A copy of the register block without the reset of its write address
# holding flag. The run must fail and name s_axil_awready.
FOUR_STATE_FAULT_DIR   = $(SIM_DIR)/four_state_fault
FOUR_STATE_FAULT_FILES = $(patsubst rtl/mklu_registers.sv,$(FOUR_STATE_FAULT_DIR)/mklu_registers.sv,$(SIM_TOP_FILES))

four-state-fault: $(SIM_CELLS)
	mkdir -p $(FOUR_STATE_FAULT_DIR)
	sed '/if (!rst_n) begin/,/end else/{/aw_held_q <= 1.b0;/d}' rtl/mklu_registers.sv \
	  > $(FOUR_STATE_FAULT_DIR)/mklu_registers.sv
	test $$(diff rtl/mklu_registers.sv $(FOUR_STATE_FAULT_DIR)/mklu_registers.sv | grep -c '^<') -eq 1
	if $(call four_state_simulate,four_state_fault,$(FOUR_STATE_FAULT_FILES),sim/four_state_tb.sv,four_state_tb); then \
	  echo "four-state: the copy without the reset passed"; exit 1; \
	fi
	grep -E 'unknown|four-state:' $(FOUR_STATE_FAULT_DIR)/sim.log
	grep -q '^s_axil_awready: unknown' $(FOUR_STATE_FAULT_DIR)/sim.log

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

# bench-NAME runs the top's testbench with +test=NAME, apart from the
# sign-off command. A run passes when poppy exits 0 and the bench prints
# BENCH PASS. BENCH_RTL names a folder that stands in for rtl/, such as a
# changed copy of the RTL. BENCH_PART runs one part of a run of several
# parts alone (+part=NAME), with a log of its own.
BENCH_RTL   ?= rtl
BENCH_PART  ?=
BENCH_DIR   := $(SIM_DIR)/bench
BENCH_LOG    = $(BENCH_DIR)/$*$(if $(BENCH_PART),.$(BENCH_PART)).log
BENCH_FILES  = $(patsubst rtl/%,$(BENCH_RTL)/%,$(SIM_TOP_FILES)) \
               $(shell $(SIM_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
BENCH_SCALE  = $(shell $(SIM_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' design.json)

bench-%: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	status=0; $(SIM) sim $(SIM_OPTIONS) --timescale $(BENCH_SCALE) $(SIM_CELLS) $(SIM_MACROS) $(BENCH_FILES) \
	  --top mklu_tb +test=$* $(if $(BENCH_PART),+part=$(BENCH_PART)) > $(BENCH_LOG) 2>&1 || status=$$?; \
	grep -E '^(BENCH|ERROR|STATUS read|test |part .*:)' $(BENCH_LOG) || true; \
	echo "bench $*: poppy exit $$status, log $(BENCH_LOG)"; \
	test $$status = 0 && grep -q '^BENCH PASS' $(BENCH_LOG)
