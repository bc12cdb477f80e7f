# ============================================================================
# layout.mk : floorplan, power grid and placement with laypnr
# ============================================================================

# Each stage reads the database of the stage before and writes its own .odb
# and .def under build/layout/LEVEL/. A stage reruns only when the hash of its
# scripts, inputs and settings changes, so editing one script restarts the
# flow from that stage, and a touched file alone restarts nothing.

LAYOUT_PNR     := laypnr
LAYOUT_VIEWER  := openroad
LAYOUT_THREADS := 4

LAYOUT_BUILD    := build/layout
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

ASAP7_LEF_DIR := $(LAYOUT_PLATFORM)/lef
ASAP7_LIB_DIR := $(LAYOUT_PLATFORM)/lib/NLDM
ASAP7_VTS     := R L SL

LAYOUT_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,$(ASAP7_VTS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_LEF_DIR)/fakeram_256x128.lef \
               $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

LAYOUT_SS_LIBS := $(foreach vt,$(ASAP7_VTS), \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
LAYOUT_FF_LIBS := $(foreach vt,$(ASAP7_VTS), \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
LAYOUT_TT_LIBS := $(foreach vt,$(ASAP7_VTS), \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)
LAYOUT_MACRO_LIBS ?= $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                     $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
LAYOUT_LIBS := $(LAYOUT_SS_LIBS) $(LAYOUT_MACRO_LIBS)
LAYOUT_FAST_LIBS := $(LAYOUT_FF_LIBS) $(LAYOUT_MACRO_LIBS)

LAYOUT_GDS := $(foreach vt,$(ASAP7_VTS),$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH := $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include flow/settings.mk

LAYOUT_PART_DIR     := $(LAYOUT_BUILD)/mklu_part
LAYOUT_PART_NETLIST ?= build/synth/mklu_part/mklu_part.v
LAYOUT_PART_SDC     := constraints/mklu_part_func.sdc
LAYOUT_PART_SETTINGS = LAYOUT_DESIGN=mklu_part LAYOUT_TOP_LAYER=$(PART_TOP_LAYER) \
                       LAYOUT_CLOCK_TOP_LAYER=$(PART_CLOCK_LAYER) \
                       LAYOUT_UTILIZATION=$(PART_UTILIZATION) \
                       LAYOUT_NETLIST=$(LAYOUT_PART_NETLIST) LAYOUT_SDC=$(LAYOUT_PART_SDC)

LAYOUT_TOP_DIR     := $(LAYOUT_BUILD)/mklu
LAYOUT_TOP_NETLIST ?= build/synth/mklu/mklu.v
LAYOUT_TOP_SDC     := constraints/mklu_func.sdc
LAYOUT_PART_VIEWS   = $(LAYOUT_PART_DIR)/mklu_part.lef $(LAYOUT_PART_DIR)/mklu_part_slow.lib
LAYOUT_TOP_SETTINGS = LAYOUT_DESIGN=mklu LAYOUT_TOP_LAYER=$(TOP_TOP_LAYER) \
                      LAYOUT_CLOCK_TOP_LAYER=$(TOP_CLOCK_LAYER) \
                      LAYOUT_NETLIST=$(LAYOUT_TOP_NETLIST) LAYOUT_SDC=$(LAYOUT_TOP_SDC) \
                      LAYOUT_BLOCK_LEFS=$(LAYOUT_PART_DIR)/mklu_part.lef \
                      LAYOUT_BLOCK_LIBS=$(LAYOUT_PART_DIR)/mklu_part_slow.lib

LAYOUT_COMMON = flow/setup.tcl flow/rules.tcl

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------

# $(call layout_stage,DIR,STAGE,SCRIPT,PREVIOUS,INPUTS,SETTINGS)
define layout_stage
$(1)/$(2).hash: $(5) $(LAYOUT_COMMON) $(if $(4),$(1)/$(4).done) FORCE | $(1)/logs $(1)/reports
	@{ echo '$(6) $(LAYOUT_ENV)'; sha256sum $(5) $(LAYOUT_COMMON) $(if $(4),$(1)/$(4).odb); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(2).done: $(1)/$(2).hash
	@echo "layout: $(1) $(2)"
	@rm -f $(1)/$(2).odb $(1)/$(2).def $$@
	@env $(LAYOUT_ENV) $(6) LAYOUT_OUT_DIR=$(1) LAYOUT_IN_DB=$(if $(4),$(1)/$(4).odb) \
	  $(LAYOUT_PNR) -no_splash -threads $(LAYOUT_THREADS) -exit $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(1)/logs/$(2).log; exit 1; }
	@touch $$@
endef

LAYOUT_ENV = LAYOUT_FLOW=flow LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
             LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS="$(LAYOUT_LIBS)"

$(LAYOUT_PART_DIR)/logs $(LAYOUT_PART_DIR)/reports $(LAYOUT_TOP_DIR)/logs $(LAYOUT_TOP_DIR)/reports:
	mkdir -p $@

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,$(LAYOUT_PART_DIR),1_floorplan,flow/part/floorplan.tcl,, \
  flow/part/floorplan.tcl flow/scan/swap.tcl $(LAYOUT_PART_NETLIST) $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),2_pdn,flow/part/pdn.tcl,1_floorplan, \
  flow/part/pdn.tcl flow/grid.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),3_pins,flow/part/pins.tcl,2_pdn, \
  flow/part/pins.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),4_place,flow/part/place.tcl,3_pins, \
  flow/part/place.tcl flow/scan/stitch.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS)))

$(eval $(call layout_stage,$(LAYOUT_PART_DIR),4_groute,flow/groute.tcl,4_place, \
  flow/groute.tcl flow/congestion.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS)))

# From the clock tree on, both corners are loaded for hold repair, and the
# routing stages source the hooks, which hold the clock trunk to its layers
# with a command of laypnr's own.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_PART_LATE = $(LAYOUT_PART_SETTINGS) LAYOUT_FAST_LIBS="$(LAYOUT_FAST_LIBS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LAYOUT_LATE_SCRIPTS = flow/flow_sdc.tcl flow/cts_repair.tcl flow/route_repair.tcl flow/eco_route.tcl flow/hooks.tcl flow/clock_trunks.tcl $(LAYOUT_HOOKS)

$(eval $(call layout_stage,$(LAYOUT_PART_DIR),5_cts,flow/cts.tcl,4_place, \
  flow/cts.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_PART_SDC),$(LAYOUT_PART_LATE)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),6_route_global,flow/route_global.tcl,5_cts, \
  flow/route_global.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_PART_SDC),$(LAYOUT_PART_LATE)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),7_route,flow/route_detail.tcl,6_route_global, \
  flow/route_detail.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_PART_SDC),$(LAYOUT_PART_LATE)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),7_eco,flow/eco.tcl,7_route, \
  flow/eco.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_PART_SDC),$(LAYOUT_PART_LATE)))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),8_final,flow/final.tcl,7_eco, \
  flow/final.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_PART_SDC),$(LAYOUT_PART_LATE)))

# Views for the top, from the stage named by PART_VIEW_STAGE. Each timing
# view is written in a session with its own corner alone, since with both
# loaded the fast view takes the slow clock-to-output delays.
PART_VIEW_STAGE ?= 8_final
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),9_views_slow,flow/part/abstract.tcl,$(PART_VIEW_STAGE), \
  flow/part/abstract.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS) LAYOUT_VIEW_CORNER=slow))
$(eval $(call layout_stage,$(LAYOUT_PART_DIR),9_views_fast,flow/part/abstract.tcl,$(PART_VIEW_STAGE), \
  flow/part/abstract.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS) LAYOUT_VIEW_CORNER=fast LAYOUT_LIBS="$(LAYOUT_FAST_LIBS)"))

$(eval $(call layout_stage,$(LAYOUT_PART_DIR),9_views_typical,flow/part/abstract.tcl,$(PART_VIEW_STAGE), \
  flow/part/abstract.tcl $(LAYOUT_PART_SDC),$(LAYOUT_PART_SETTINGS) LAYOUT_VIEW_CORNER=typical \
  LAYOUT_LIBS="$(LAYOUT_TT_LIBS) $(LAYOUT_MACRO_LIBS)"))

$(LAYOUT_PART_DIR)/final.gds: $(LAYOUT_PART_DIR)/8_final.done scripts/gds_merge.py
	@echo "layout: $(LAYOUT_PART_DIR) gds"
	@$(LAYOUT_PYTHON) scripts/gds_merge.py --tech $(LAYOUT_TECH) --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) \
	  --def $(LAYOUT_PART_DIR)/final.def --allow-empty 'fake*' --out $@ \
	  > $(LAYOUT_PART_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_PART_DIR)/logs/gds.log; exit 1; }

floorplan-part: $(LAYOUT_PART_DIR)/3_pins.done
place-part: $(LAYOUT_PART_DIR)/4_place.done $(LAYOUT_PART_DIR)/4_groute.done
cts-part: $(LAYOUT_PART_DIR)/5_cts.done
route-part: $(LAYOUT_PART_DIR)/7_route.done
final-part: $(LAYOUT_PART_DIR)/8_final.done $(LAYOUT_PART_DIR)/final.gds
abstract-part: $(LAYOUT_PART_DIR)/9_views_slow.done $(LAYOUT_PART_DIR)/9_views_fast.done \
               $(LAYOUT_PART_DIR)/9_views_typical.done

.PHONY: floorplan-part place-part cts-part route-part final-part abstract-part

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top starts from the partition's abstract, so a new partition layout
# that changes its views restarts the top from its floorplan.
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),1_floorplan,flow/top/floorplan.tcl,, \
  flow/top/floorplan.tcl flow/scan/swap.tcl $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_SDC) $(LAYOUT_PART_VIEWS), \
  $(LAYOUT_TOP_SETTINGS)))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),2_pdn,flow/top/pdn.tcl,1_floorplan, \
  flow/top/pdn.tcl flow/grid.tcl $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_SETTINGS)))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),3_pins,flow/top/pins.tcl,2_pdn, \
  flow/top/pins.tcl $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_SETTINGS)))
# Placement keeps the top's port buffers too, which its repair took out of
# four inputs in r38.
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),4_place,flow/top/place.tcl,3_pins, \
  flow/top/place.tcl flow/scan/stitch.tcl flow/hooks.tcl flow/clock_trunks.tcl $(LAYOUT_HOOKS) $(LAYOUT_TOP_SDC), \
  $(LAYOUT_TOP_SETTINGS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_KEEP_PORT_BUFFERS=$(TOP_KEEP_PORT_BUFFERS)))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),4_groute,flow/groute.tcl,4_place, \
  flow/groute.tcl flow/congestion.tcl $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_SETTINGS)))

# From the clock tree on, the partitions' fast views join the fast corner.
# Hold at global route is repaired with the margin of the clock tree stage.
LAYOUT_TOP_LATE = $(LAYOUT_TOP_SETTINGS) LAYOUT_FAST_LIBS="$(LAYOUT_FAST_LIBS)" \
                  LAYOUT_BLOCK_FAST_LIBS=$(LAYOUT_PART_DIR)/mklu_part_fast.lib LAYOUT_HOLD_MARGIN=15 \
                  LAYOUT_HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) \
                  LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_NOISE_REPAIR=$(TOP_NOISE_REPAIR) \
                  LAYOUT_WIDE_NETS=$(TOP_WIDE_NETS) LAYOUT_REPAIR_EFFORT=$(TOP_REPAIR_EFFORT) \
                  LAYOUT_KEEP_PORT_BUFFERS=$(TOP_KEEP_PORT_BUFFERS)

# The top builds its clock trunk by script and grows only the leaf trees.
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),5_cts,flow/top/cts.tcl,4_place, \
  flow/top/cts.tcl flow/top/clock_cells.tcl flow/top/partition_tree.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_LATE)))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),6_route_global,flow/route_global.tcl,5_cts, \
  flow/route_global.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_LATE)))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),7_route,flow/route_detail.tcl,6_route_global, \
  flow/route_detail.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_LATE)))
# On the routed top the clock groups are balanced again, and from then on
# the port budgets count from one reference register for each corner.
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),7_balance,flow/top/balance.tcl,7_route, \
  flow/top/balance.tcl flow/top/routed_balance.tcl flow/top/clock_cells.tcl flow/top/partition_tree.tcl \
  $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_LATE)))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),7_eco,flow/eco.tcl,7_balance, \
  flow/eco.tcl flow/top/input_skew.tcl flow/top/clock_cells.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_TOP_SDC), \
  $(LAYOUT_TOP_LATE) LAYOUT_CORNER_REFERENCES=1 LAYOUT_INPUT_SKEW=1))
$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),8_final,flow/final.tcl,7_eco, \
  flow/final.tcl $(LAYOUT_LATE_SCRIPTS) $(LAYOUT_TOP_SDC),$(LAYOUT_TOP_LATE) LAYOUT_CORNER_REFERENCES=1))

# The partitions come in as their own routed GDS. KLayout looks for a LEF
# given by a relative path in the DEF's folder, so the abstract's is made
# absolute.
$(LAYOUT_TOP_DIR)/final.gds: $(LAYOUT_TOP_DIR)/8_final.done $(LAYOUT_PART_DIR)/final.gds scripts/gds_merge.py
	@echo "layout: $(LAYOUT_TOP_DIR) gds"
	@$(LAYOUT_PYTHON) scripts/gds_merge.py --tech $(LAYOUT_TECH) \
	  --lef $(LAYOUT_LEFS) $(abspath $(LAYOUT_PART_DIR)/mklu_part.lef) \
	  --gds $(LAYOUT_GDS) $(LAYOUT_PART_DIR)/final.gds \
	  --def $(LAYOUT_TOP_DIR)/final.def --allow-empty 'fake*' --out $@ \
	  > $(LAYOUT_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_TOP_DIR)/logs/gds.log; exit 1; }

# Clock arrival at every sink of the top, the partitions' own trees added,
# in both modes at both corners, from the stage named by LATENCY_STAGE. The
# global route stage is timed on a new global route, the routed stages on
# extracted wires.
LATENCY_STAGE ?= 5_cts
LATENCY_PARASITICS = $(if $(filter 6_route_global,$(LATENCY_STAGE)),global,placement)
latency-top: $(LAYOUT_TOP_DIR)/$(LATENCY_STAGE).done
	@for mode in func shift; do \
	  env $(LAYOUT_ENV) $(LAYOUT_TOP_LATE) LAYOUT_OUT_DIR=$(LAYOUT_TOP_DIR) \
	    LAYOUT_IN_DB=$(LAYOUT_TOP_DIR)/$(LATENCY_STAGE).odb LATENCY_MODE=$$mode \
	    LATENCY_PARASITICS=$(LATENCY_PARASITICS) \
	    $(LAYOUT_PNR) -no_splash -threads $(LAYOUT_THREADS) -exit flow/top/clock_latency.tcl \
	    > $(LAYOUT_TOP_DIR)/logs/latency_$$mode.log 2>&1 || { tail -20 $(LAYOUT_TOP_DIR)/logs/latency_$$mode.log; exit 1; }; \
	  cat $(LAYOUT_TOP_DIR)/reports/clock_latency_$$mode.rpt; \
	done

cts-top: $(LAYOUT_TOP_DIR)/5_cts.done
route-global-top: $(LAYOUT_TOP_DIR)/6_route_global.done
route-top: $(LAYOUT_TOP_DIR)/7_route.done
final-top: $(LAYOUT_TOP_DIR)/8_final.done $(LAYOUT_TOP_DIR)/final.gds

.PHONY: cts-top route-global-top route-top final-top latency-top

$(LAYOUT_PART_VIEWS): $(LAYOUT_PART_DIR)/9_views_slow.done $(LAYOUT_PART_DIR)/9_views_fast.done \
                      $(LAYOUT_PART_DIR)/9_views_typical.done

floorplan-top: $(LAYOUT_TOP_DIR)/3_pins.done
place-top: $(LAYOUT_TOP_DIR)/4_place.done $(LAYOUT_TOP_DIR)/4_groute.done

.PHONY: floorplan-top place-top

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# Abstract and timing views of the routed top for the chip, timed on the
# parasitics of the final stage. As for the partition, each corner's view is
# written in a session of its own, here with the partitions' views of the
# same corner in place of the slow ones.
TOP_VIEW_SETTINGS     = $(filter-out LAYOUT_BLOCK_LIBS=%,$(LAYOUT_TOP_SETTINGS))
TOP_VIEW_LIBS_slow    = $(LAYOUT_LIBS)
TOP_VIEW_LIBS_typical = $(LAYOUT_TT_LIBS) $(LAYOUT_MACRO_LIBS)
TOP_VIEW_LIBS_fast    = $(LAYOUT_FAST_LIBS)

$(LAYOUT_PART_DIR)/mklu_part_typical.lib: $(LAYOUT_PART_DIR)/9_views_typical.done
$(LAYOUT_PART_DIR)/mklu_part_fast.lib: $(LAYOUT_PART_DIR)/9_views_fast.done

$(foreach corner,slow typical fast,$(eval $(call layout_stage,$(LAYOUT_TOP_DIR),9_views_$(corner), \
  flow/top/abstract.tcl,8_final, \
  flow/top/abstract.tcl $(LAYOUT_TOP_SDC) $(LAYOUT_PART_DIR)/mklu_part_$(corner).lib, \
  $(TOP_VIEW_SETTINGS) LAYOUT_VIEW_CORNER=$(corner) LAYOUT_LIBS="$(TOP_VIEW_LIBS_$(corner))" \
  LAYOUT_BLOCK_LIBS=$(LAYOUT_PART_DIR)/mklu_part_$(corner).lib)))

$(LAYOUT_TOP_DIR)/mklu.lef $(LAYOUT_TOP_DIR)/mklu_slow.lib: $(LAYOUT_TOP_DIR)/9_views_slow.done
$(LAYOUT_TOP_DIR)/mklu_typical.lib: $(LAYOUT_TOP_DIR)/9_views_typical.done
$(LAYOUT_TOP_DIR)/mklu_fast.lib: $(LAYOUT_TOP_DIR)/9_views_fast.done

abstract-top: $(LAYOUT_TOP_DIR)/9_views_slow.done $(LAYOUT_TOP_DIR)/9_views_typical.done \
              $(LAYOUT_TOP_DIR)/9_views_fast.done

.PHONY: abstract-top

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

LAYOUT_PICTURE_WIDTH := 640

# $(call layout_picture,DIR,DESIGN,STAGE,LEFS)
define layout_picture
$(1)/$(2).png: $(1)/$(3).done flow/picture.tcl
	@echo "layout: picture of $(1) $(3)"
	@QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS) $(4)" PICTURE_DEF=$(1)/$(3).def PICTURE_PNG=$$@ \
	  PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl \
	  > $(1)/logs/picture.log 2>&1 || { tail -20 $(1)/logs/picture.log; exit 1; }
endef

$(eval $(call layout_picture,$(LAYOUT_PART_DIR),mklu_part,8_final,))
# The routed top: the six partitions as their abstracts, the spine's
# wires between the rows, and the pins.
$(eval $(call layout_picture,$(LAYOUT_TOP_DIR),mklu,8_final,$(abspath $(LAYOUT_PART_DIR)/mklu_part.lef)))

picture-part: $(LAYOUT_PART_DIR)/mklu_part.png
picture-top: $(LAYOUT_TOP_DIR)/mklu.png

# The check runs on every level placed so far, the partition first.
LAYOUT_CHECKED = $(wildcard $(LAYOUT_PART_DIR)/4_place.odb $(LAYOUT_TOP_DIR)/4_place.odb)

check-floorplan: $(LAYOUT_PART_DIR)/4_place.done
	@test -f $(LAYOUT_PART_DIR)/4_place.odb
	@status=0; for db in $(LAYOUT_CHECKED); do \
	  dir=$$(dirname $$db); \
	  if [ $$dir = $(LAYOUT_TOP_DIR) ]; then settings='$(LAYOUT_TOP_SETTINGS)'; else settings='$(LAYOUT_PART_SETTINGS)'; fi; \
	  level=$$(basename $$dir); result=0; \
	  env $$settings $(LAYOUT_ENV) LAYOUT_IN_DB=$$db LAYOUT_OUT_DIR=$$dir \
	    $(LAYOUT_PNR) -no_splash -threads $(LAYOUT_THREADS) -exit scripts/check_floorplan.tcl \
	    > $$dir/logs/check_floorplan.log 2>&1 || result=$$?; \
	  grep -E '^(PASS|FAIL)|check_floorplan' $$dir/logs/check_floorplan.log; \
	  if ! grep -q '^check_floorplan: [0-9]* passed' $$dir/logs/check_floorplan.log; then status=1; \
	  elif [ $$result != 0 ]; then \
	    [ $$result = 1 ] || status=1; \
	    for name in $$(awk '$$1 == "FAIL" { print $$2 }' $$dir/logs/check_floorplan.log); do \
	      if grep -qE "^floorplan/$$level/$$name\s" signoff/pending; then \
	        echo "OPEN  floorplan/$$level/$$name is listed in signoff/pending"; \
	      else status=1; fi; \
	    done; \
	  fi; \
	done; exit $$status

.PHONY: picture-part picture-top check-floorplan

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

# $(call views_check,LAYOUT,LEVELS,CORNERS,OUT,LIBERTY,LEF) reads each
# level's abstract against its routed database, and each corner's timing
# view against its routed netlist, from the level folders under LAYOUT.
# LIBERTY and LEF stand in for the level's own views where given. Exits 1
# on any FAIL, and a session that prints no verdict fails too.
VIEWS_RUN = $(LAYOUT_PNR) -no_splash -threads $(LAYOUT_THREADS) -exit

define views_check
status=0; mkdir -p $(4); \
verdict() { \
  if grep -qE '^(PASS|FAIL) ' $$2; then grep -E '^(PASS|FAIL|note) ' $$2; \
  else echo "FAIL  $$1: no verdict, see $$2"; tail -5 $$2; status=1; fi; \
}; \
for level in $(2); do \
  dir=$(1)/$$level; result=0; \
  env LAYOUT_THREADS=$(LAYOUT_THREADS) VIEWS_LEVEL=$$level VIEWS_DB=$$dir/8_final.odb \
    VIEWS_LEF=$(or $(strip $(6)),$$dir/$$level.lef) \
    $(VIEWS_RUN) scripts/check_views_lef.tcl > $(4)/$${level}_lef.log 2>&1 || result=$$?; \
  verdict "$$level lef" $(4)/$${level}_lef.log; [ $$result = 0 ] || status=1; \
  for corner in $(3); do \
    case $$corner in \
      slow) libs="$(TOP_VIEW_LIBS_slow)";; \
      typical) libs="$(TOP_VIEW_LIBS_typical)";; \
      fast) libs="$(TOP_VIEW_LIBS_fast)";; \
      *) echo "FAIL  $$level $$corner: no such corner"; status=1; continue;; \
    esac; \
    if [ $$level = mklu ]; then sdc=$$dir/mklu_views_$$corner.sdc; blocks=$(1)/mklu_part/mklu_part_$$corner.lib; \
      chip_sdc=$(VIEWS_CHIP_SDC); \
    else sdc=$$dir/$${level}_views.sdc; blocks=; chip_sdc=; fi; \
    result=0; \
    env LAYOUT_THREADS=$(LAYOUT_THREADS) VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_DIR=$$dir \
      VIEWS_LIB=$(or $(strip $(5)),$$dir/$${level}_$$corner.lib) VIEWS_SDC=$$sdc \
      VIEWS_LIBS="$$libs" VIEWS_BLOCK_LIBS="$$blocks" VIEWS_CHIP_SDC="$$chip_sdc" VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
      VIEWS_OUT=$(4)/$${level}_$$corner \
      $(VIEWS_RUN) scripts/check_views_timing.tcl > $(4)/$${level}_$$corner.log 2>&1 || result=$$?; \
    verdict "$$level $$corner timing" $(4)/$${level}_$$corner.log; [ $$result = 0 ] || status=1; \
  done; \
done; exit $$status
endef
