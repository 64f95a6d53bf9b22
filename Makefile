# Physical design of both levels on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD := $(CURDIR)/build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The platform sets DONT_USE_CELLS in its own config, so the list is given
# here. It leaves SDFH free, so that the resizer can size the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ENGINE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/corr_engine/config.mk WORK_HOME=$(BUILD)/corr_engine
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/aldeburgh_corr/config.mk WORK_HOME=$(BUILD)/aldeburgh_corr \
  ENGINE_VIEWS=$(VIEWS)

ENGINE_RESULTS = $(BUILD)/corr_engine/results/asap7/corr_engine/base
TOP_RESULTS = $(BUILD)/aldeburgh_corr/results/asap7/aldeburgh_corr/base
VIEWS = $(BUILD)/corr_engine/views
ABSTRACT_SOURCE ?= 3_place

# Layout picture of a stage, from the DEF that the stage report writes
define picture
klayout -b -r flow/scripts/layout_png.py -rd design=$(BUILD)/$(1)/objects/asap7/$(1)/base/$(STAGE).def \
  -rd lefs=$(BUILD)/$(1)/objects/asap7/$(1)/base/$(STAGE).lefs \
  -rd png=$(BUILD)/$(1)/$(STAGE).png
endef

.PHONY: all synth-engine place-engine abstract-engine synth-top place-top \
        cts-engine route-engine cts-top route-top report-engine report-top

all: place-top

# Engine
synth-engine:
	mkdir -p $(BUILD)/corr_engine
	$(ENGINE) synth 2>&1 | tee $(BUILD)/corr_engine/synth.log

place-engine: synth-engine
	$(ENGINE) place 2>&1 | tee $(BUILD)/corr_engine/place.log
	$(MAKE) report-engine STAGE=3_place

cts-engine: place-engine
	$(ENGINE) cts 2>&1 | tee $(BUILD)/corr_engine/cts.log

route-engine: cts-engine
	$(ENGINE) route finish 2>&1 | tee $(BUILD)/corr_engine/route.log

# One session a corner, so that each view has its own corner's delays
abstract-engine:
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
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

$(VIEWS)/corr_engine.lef:
	$(MAKE) place-engine
	$(MAKE) abstract-engine

place-top: synth-top
	$(TOP) place 2>&1 | tee $(BUILD)/aldeburgh_corr/place.log
	$(MAKE) report-top STAGE=3_place

cts-top: place-top
	$(TOP) cts 2>&1 | tee $(BUILD)/aldeburgh_corr/cts.log

route-top: cts-top
	$(TOP) route finish 2>&1 | tee $(BUILD)/aldeburgh_corr/route.log

report-top:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
	  REPORT_STAGE=$(STAGE) CORNERS=slow
	$(call picture,aldeburgh_corr)
