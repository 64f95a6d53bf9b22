FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = corr_engine
export DESIGN_NICKNAME = corr_engine

include $(FLOW_DIR)/common.mk

# Floorplan
# The outline is near 70% utilization and wider than tall, so that two
# stacked engines and a second tile row fit under the bank row at the top.
# Signals stay on M5 and below so that the top can route over the engines on
# M6 and M7.
export CORE_UTILIZATION ?= 70
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FOOTPRINT_TCL = $(STEPS)/engine_pins.tcl
export PDN_TCL = $(STEPS)/engine_pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10

# Clock tree
# The engine repairs hold to twice the common margin because flat timing at
# the top reads hold inside the block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 20

# SLVT clock buffers in larger clusters
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
