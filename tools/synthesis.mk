# ============================================================================
# synthesis.mk : gatesyn rules for the partition and the top
# ============================================================================

BUILD         ?= build
SYNTH         ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_DIR     := $(BUILD)/synth

# Slow corner. Logic maps to LVT alone: with RVT offered as well, synthesis
# took RVT for five cells in six, and the top's spine missed setup by up to
# 163 ps at placement; LVT has no limit in the specification. The RVT views
# are still read for the kit cells that the RTL's wrappers name. SLVT stays
# out while timing closes without it, which keeps its share under the 25%
# ceiling.
KIT_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS    ?= LVT RVT
SYNTH_AVOID  ?= *_ASAP7_75t_R
KIT_LIBS     := $(foreach vt,$(SYNTH_VTS),\
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS   := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS   := $(KIT_LIBS) $(MACRO_LIBS)

# RTL file lists come from the design files, so they are kept in one place
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PART_DESIGN := designs/mklu_part.json
TOP_DESIGN  := design.json
PART_FILES  := $(if $(wildcard $(PART_DESIGN)),$(call design_files,$(PART_DESIGN)))
TOP_FILES   := $(if $(wildcard $(TOP_DESIGN)),$(call design_files,$(TOP_DESIGN)))

# The top takes the partition as a black box without timing, so that its
# netlist does not depend on whether the partition's layout ran first. The
# layout times the partition pins from its views. The equivalence rules
# read the view.
PART_VIEW ?= $(BUILD)/layout/mklu_part/mklu_part_slow.lib

PART_NETLIST := $(SYNTH_DIR)/mklu_part/mklu_part.v
TOP_NETLIST  := $(SYNTH_DIR)/mklu/mklu.v

.PHONY: synth-part synth-top count-part count-top

synth-part: $(PART_NETLIST)
	@$(MAKE) --no-print-directory count-part

synth-top: $(TOP_NETLIST)
	@$(MAKE) --no-print-directory count-top

# One synthesis at a time on the shared machine: the lock serialises runs,
# also those of separate make calls.
$(PART_NETLIST): $(PART_DESIGN) $(PART_FILES) constraints/mklu_part_func.sdc tools/synth.tcl tools/synthesis.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp constraints/mklu_part_func.sdc $(@D)/
	SYNTH_TOP=mklu_part SYNTH_OUT=$(@D) SYNTH_SDC=constraints/mklu_part_func.sdc \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_AVOID="$(SYNTH_AVOID)" SYNTH_FILES="$(PART_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	flock $(SYNTH_DIR)/.lock $(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log

$(TOP_NETLIST): $(TOP_DESIGN) $(TOP_FILES) constraints/mklu_func.sdc tools/synth.tcl tools/synthesis.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp constraints/mklu_func.sdc $(@D)/
	SYNTH_TOP=mklu SYNTH_OUT=$(@D) SYNTH_SDC=constraints/mklu_func.sdc \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_AVOID="$(SYNTH_AVOID)" SYNTH_FILES="$(TOP_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_BLACKBOX=mklu_part \
	flock $(SYNTH_DIR)/.lock $(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log

count-part:
	awk -f tools/cell_counts.awk $(SYNTH_DIR)/mklu_part/cell_usage.txt | tee $(SYNTH_DIR)/mklu_part/counts.txt

count-top:
	awk -f tools/cell_counts.awk $(SYNTH_DIR)/mklu/cell_usage.txt | tee $(SYNTH_DIR)/mklu/counts.txt
