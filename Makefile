# Physical design of both levels on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
# Each level keeps the thread count of its signed-off build (engine 5, top 8),
# because placement and routing results repeat only at the same count.
ENGINE_CORES ?= 5
TOP_CORES ?= 8
BUILD := $(CURDIR)/build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# This list replaces the DONT_USE_CELLS of the platform config. SDFH stays
# usable so that the resizer can size the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE)'
ENGINE = $(ORFS) NUM_CORES=$(ENGINE_CORES) DESIGN_CONFIG=$(CURDIR)/flow/corr_engine/config.mk WORK_HOME=$(BUILD)/corr_engine
TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/aldeburgh_corr/config.mk WORK_HOME=$(BUILD)/aldeburgh_corr \
  ENGINE_VIEWS=$(VIEWS)

ENGINE_RESULTS = $(BUILD)/corr_engine/results/asap7/corr_engine/base
TOP_RESULTS = $(BUILD)/aldeburgh_corr/results/asap7/aldeburgh_corr/base
TOP_ECO_RESULTS = $(BUILD)/aldeburgh_corr/results/asap7/aldeburgh_corr/eco
VARIANT ?= base
VIEWS = $(BUILD)/corr_engine/views
ABSTRACT_SOURCE ?= 6_final

# Stage layout picture
# The PNG is cut to 64 colours to keep a routed picture near 120 kB.
define picture
mkdir -p $(BUILD)/pictures
klayout -b -r flow/scripts/layout_png.py -rd design=$(BUILD)/$(1)/objects/asap7/$(1)/$(VARIANT)/$(STAGE).def \
  -rd lefs=$(BUILD)/$(1)/objects/asap7/$(1)/$(VARIANT)/$(STAGE).lefs \
  -rd png=$(BUILD)/pictures/$(1)_$(STAGE).png
if command -v convert >/dev/null; then \
  convert $(BUILD)/pictures/$(1)_$(STAGE).png -colors 64 PNG8:$(BUILD)/pictures/$(1)_$(STAGE).png; \
else \
  echo "convert not found: $(1)_$(STAGE).png left at full colour"; \
fi
endef

.PHONY: all ci signoff views synth-engine place-engine abstract-engine synth-top place-top \
        cts-engine route-engine cts-top route-top eco-top report-engine report-top records

all: route-top

ci:
	bash scripts/ci.sh

# Engine
synth-engine:
	mkdir -p $(BUILD)/corr_engine
	$(ENGINE) synth 2>&1 | tee $(BUILD)/corr_engine/synth.log

place-engine: synth-engine
	$(ENGINE) place 2>&1 | tee $(BUILD)/corr_engine/place.log
	$(MAKE) report-engine STAGE=3_place

cts-engine: place-engine
	$(ENGINE) cts 2>&1 | tee $(BUILD)/corr_engine/cts.log

# The GDS is streamed here only when the final DEF is newer. The flow's GDS
# target depends on a phony check and would stream it again on each call,
# which changes the level's hash.
route-engine: cts-engine
	$(ENGINE) route $(ENGINE_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.sdc 2>&1 | tee $(BUILD)/corr_engine/route.log
	$(MAKE) $(ENGINE_RESULTS)/6_final.gds
	$(MAKE) report-engine STAGE=6_final

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.def
	$(ENGINE) do-gds

# Timing views, one session per corner
abstract-engine:
	mkdir -p $(VIEWS)
	for corner in slow typical fast; do \
	  $(ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEWS_DIR=$(VIEWS) || exit 1; \
	done

report-engine:
	$(ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
	  REPORT_STAGE=$(STAGE) CORNERS=slow
	$(call picture,corr_engine)

# Top
synth-top: $(VIEWS)/corr_engine.lef
	mkdir -p $(BUILD)/aldeburgh_corr
	$(TOP) synth 2>&1 | tee $(BUILD)/aldeburgh_corr/synth.log

# Missing views are taken from the placed engine, as in CI. Sign-off takes
# them from the routed engine.
$(VIEWS)/corr_engine.lef:
	$(MAKE) place-engine
	$(MAKE) abstract-engine ABSTRACT_SOURCE=3_place

$(VIEWS)/corr_engine_fast.lib: $(ENGINE_RESULTS)/6_final.odb
	$(MAKE) abstract-engine ABSTRACT_SOURCE=6_final

place-top: synth-top
	$(TOP) place 2>&1 | tee $(BUILD)/aldeburgh_corr/place.log
	$(MAKE) report-top STAGE=3_place

cts-top: place-top
	$(TOP) cts 2>&1 | tee $(BUILD)/aldeburgh_corr/cts.log
	$(MAKE) $(TOP_RESULTS)/4_cts.shift

# Shift mode hold repair, once per tree
$(TOP_RESULTS)/4_cts.shift: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

route-top: cts-top
	$(TOP) route $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc 2>&1 | tee $(BUILD)/aldeburgh_corr/route.log
	$(MAKE) $(TOP_RESULTS)/6_final.gds
	$(MAKE) report-top STAGE=6_final

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def
	$(TOP) do-gds

# ECO variant of the routed top
eco-top: route-top
	$(MAKE) $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_0_eco_clock ECO_PASS=clock
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_1_eco_func ECO_PASS=func
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_2_eco_shift ECO_PASS=shift
	$(TOP) FLOW_VARIANT=eco do-6_report
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_repair.tcl RUN_LOG_NAME_STEM=7_3_vt_repair
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_window.tcl RUN_LOG_NAME_STEM=7_6_clock_window
	$(TOP) FLOW_VARIANT=eco do-6_report
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_swap.tcl RUN_LOG_NAME_STEM=7_4_hold_shift HOLD_MODE=shift
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_swap.tcl RUN_LOG_NAME_STEM=7_5_hold_func HOLD_MODE=func
	$(TOP) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) report-top STAGE=6_final VARIANT=eco

report-top:
	$(TOP) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
	  REPORT_STAGE=$(STAGE) CORNERS=slow
	$(call picture,aldeburgh_corr)

# Hand-off views
HANDOFF = $(BUILD)/handoff
SIGNOFF_OUT = $(BUILD)/signoff

views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/corr_engine $(HANDOFF)/aldeburgh_corr
	cp $(ENGINE_RESULTS)/6_final.gds $(HANDOFF)/corr_engine/corr_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(HANDOFF)/corr_engine/corr_engine.v
	cp $(VIEWS)/corr_engine.lef $(VIEWS)/corr_engine_slow.lib $(VIEWS)/corr_engine_typical.lib \
	  $(VIEWS)/corr_engine_fast.lib $(HANDOFF)/corr_engine/
	for corner in slow typical fast; do \
	  $(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final VIEWS_DIR=$(HANDOFF)/aldeburgh_corr || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/aldeburgh_corr/aldeburgh_corr.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF)/aldeburgh_corr/aldeburgh_corr.v
	for level in corr_engine aldeburgh_corr; do \
	  for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

# Sign-off
# A failing run does not stop the later ones, and the target fails at the end.
# own_checks.sh and the hand-off views read the parasitics that sign-off
# extracts, so they run last.
signoff:
	$(MAKE) route-engine
	$(MAKE) $(VIEWS)/corr_engine_fast.lib
	$(MAKE) eco-top
	status=0; \
	signoff run signoff/corr_engine.toml || status=1; \
	signoff run signoff/aldeburgh_corr.toml || status=1; \
	bash scripts/own_checks.sh || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# Result tables for a run record
# The commit is read once, before the first table is written into runs/, so
# that the later tables do not report the earlier ones as local changes.
records:
	$(if $(RUN),,$(error give the run's name, as in make records RUN=top-14))
	commit=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import result_tables; print(result_tables.commit())') || exit 1; \
	for table in gray sweep excerpts; do \
	  python3 scripts/result_tables.py $$table --run $(RUN) --commit "$$commit" --out runs || exit 1; \
	done
