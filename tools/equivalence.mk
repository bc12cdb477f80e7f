# ============================================================================
# equivalence.mk : eqcheck of synthesized netlists against the RTL
# ============================================================================

EQCHECK         ?= eqcheck
EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 3600

# eqcheck refuses paths through a link and inputs in its own folder, so each
# job runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(abspath $(realpath $(BUILD)))/equiv

.PHONY: equiv-part equiv-top equiv-part-final equiv-top-final

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# The value that an x of the reference may take. gatesyn ref lists in its
# findings where the RTL leaves a value open (kinds x, undriven, full_case,
# parallel_case); its help asks for dont_care there, which is what the
# language allows any synthesis. Under free the netlist has to agree with
# every value of such an x, also where only a reset-reachability argument
# shows that it is never read (the top's response queues read their
# 7-entry rings with a 3-bit pointer, SV-276), and the top's proof found
# no relation. A level whose findings name none stays under free.
golden_x_of = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free)

# level, netlist folder, RTL files, clocks, reference options, job lines, block views
define equiv_job
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(7)) $(5) \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/ref.findings $(3) \
	  2>&1 | tee $(EQUIV_DIR)/$(1)/ref.log
	cp $(2)/$(1).v $(EQUIV_DIR)/$(1)/in/net.v
	cp -r $(2)/stages $(EQUIV_DIR)/$(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call quoted_list,$(SYNTH_LIBS) $(7))" \
	  "mode: replace" \
	  "golden_x: $(call golden_x_of,$(EQUIV_DIR)/$(1)/in/ref.findings)" \
	  "coarse_cells: true" \
	  "clock: $(call quoted_list,$(4))" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  $(6) > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && $(EQCHECK) --config job.yaml 2>&1 | tee equiv.log
endef

equiv-part: $(PART_NETLIST)
	$(call equiv_job,mklu_part,$(SYNTH_DIR)/mklu_part,$(PART_FILES),core_clk,,,)

# Functional mode only: test_mode and scan_en are held at 0, so scan_clk
# reaches no register and core_clk alone ticks (cfg_clk is its divided
# copy). The partition is a box; its timing view defines it where one
# exists, since the synthesis stages that guide the proof need a definition.
# The golden still has two clocks, the core mux's output and the cfg mux's
# output of the divider register, so with the control rule on eqcheck sets
# the synthesis stages aside ("ladder: control-hazard: the golden has several
# clocks") and searches for a relation of its own, which it did not find in
# 2,627 s on the synthesized netlist nor 6,714 s on the routed one. With the
# rule off the stages guide the proof (report.json: "ladder: it served");
# glitches on clocks and resets are then not looked for, which the clock
# cells of the RTL and the sign-off timing answer for.
EQUIV_TOP_JOB := "constants: {test_mode: 0, scan_en: 0, scan_clk: 0}" \
                 "reset: {core_rst_n: 0, cfg_rst_n: 0}" "reset_cycles: 8" \
                 "control_rule: off"

equiv-top: $(TOP_NETLIST)
	$(call equiv_job,mklu,$(SYNTH_DIR)/mklu,$(TOP_FILES),core_clk,$(if $(wildcard $(PART_VIEW)),,--blackbox mklu_part),$(EQUIV_TOP_JOB),$(abspath $(wildcard $(PART_VIEW))))

# The routed partition, with its scan chains stitched: scan_en is held at 0,
# and scan_out, which the RTL ties low and the layout drives from the chains,
# leaves the reference and becomes an internal net of a copy of the netlist.
PART_FINAL_DIR := $(BUILD)/layout/mklu_part
EQUIV_PART_FINAL := $(EQUIV_DIR)/mklu_part_final

equiv-part-final: $(PART_FINAL_DIR)/8_final.done
	rm -rf $(EQUIV_PART_FINAL)
	mkdir -p $(EQUIV_PART_FINAL)/in
	$(SYNTH) ref --top mklu_part $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_PART_FINAL)/in/ref.v --findings $(EQUIV_PART_FINAL)/in/ref.findings $(PART_FILES) \
	  2>&1 | tee $(EQUIV_PART_FINAL)/ref.log
	sed -E -e 's/^(\s*)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
	  -e '/^module mklu_part/,/\);/ s/\<scan_out,\s*//' \
	  $(PART_FINAL_DIR)/final.v > $(EQUIV_PART_FINAL)/in/net.v
	! grep -qE '^\s*output .*scan_out' $(EQUIV_PART_FINAL)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'mklu_part'" \
	  "verilog_design2_top: 'mklu_part'" \
	  "liberty_files: $(call quoted_list,$(LAYOUT_SS_LIBS) $(LAYOUT_MACRO_LIBS))" \
	  "mode: replace" \
	  "golden_x: $(call golden_x_of,$(EQUIV_PART_FINAL)/in/ref.findings)" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0}" \
	  "report_json: 'report.json'" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(EQUIV_PART_FINAL)/job.yaml
	cd $(EQUIV_PART_FINAL) && $(EQCHECK) --config job.yaml 2>&1 | tee equiv.log

# The routed top in the same way, with the partitions as boxes defined by
# their timing view, in the functional mode of equiv-top. Its scan_out is the
# last port of the header, so the header is edited as a whole.
TOP_FINAL_DIR := $(BUILD)/layout/mklu
EQUIV_TOP_FINAL := $(EQUIV_DIR)/mklu_final

equiv-top-final: $(TOP_FINAL_DIR)/8_final.done
	rm -rf $(EQUIV_TOP_FINAL)
	mkdir -p $(EQUIV_TOP_FINAL)/in
	$(SYNTH) ref --top mklu $(addprefix --lib ,$(SYNTH_LIBS) $(abspath $(PART_VIEW))) --remove-port scan_out \
	  -o $(EQUIV_TOP_FINAL)/in/ref.v --findings $(EQUIV_TOP_FINAL)/in/ref.findings $(TOP_FILES) \
	  2>&1 | tee $(EQUIV_TOP_FINAL)/ref.log
	perl -0777 -pe 's/^(module mklu \([^;]*?)\bscan_out,\s*/$$1/m; s/^(module mklu \([^;]*?),\s*scan_out(\s*\);)/$$1$$2/m;' \
	  -e 's/^(\s*)output (\[[0-9]+:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	  $(TOP_FINAL_DIR)/final.v > $(EQUIV_TOP_FINAL)/in/net.v
	! grep -qE '^\s*scan_out\)?;?$$' <(sed -n '/^module mklu (/,/);/p' $(EQUIV_TOP_FINAL)/in/net.v)
	! grep -qE '^\s*output .*scan_out' $(EQUIV_TOP_FINAL)/in/net.v
	if grep -qF "$$(sha256sum $(TOP_NETLIST))" $(TOP_FINAL_DIR)/1_floorplan.hash 2>/dev/null; then \
	  cp -r $(SYNTH_DIR)/mklu/stages $(EQUIV_TOP_FINAL)/in/stages; \
	else \
	  echo "equiv-top-final: the layout was not built from $(TOP_NETLIST), so its stages guide nothing"; \
	fi
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'mklu'" \
	  "verilog_design2_top: 'mklu'" \
	  "liberty_files: $(call quoted_list,$(LAYOUT_SS_LIBS) $(LAYOUT_MACRO_LIBS) $(abspath $(PART_VIEW)))" \
	  "mode: replace" \
	  "golden_x: $(call golden_x_of,$(EQUIV_TOP_FINAL)/in/ref.findings)" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  $(EQUIV_TOP_JOB) \
	  "report_json: 'report.json'" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(EQUIV_TOP_FINAL)/job.yaml
	if [ -d $(EQUIV_TOP_FINAL)/in/stages ]; then echo "hints: ['in/stages']" >> $(EQUIV_TOP_FINAL)/job.yaml; fi
	cd $(EQUIV_TOP_FINAL) && $(EQCHECK) --config job.yaml 2>&1 | tee equiv.log
