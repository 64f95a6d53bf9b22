FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = aldeburgh_corr
export DESIGN_NICKNAME = aldeburgh_corr

include $(FLOW_DIR)/common.mk

# Hardened engine and memories
ENGINE_VIEWS ?= $(ROOT)/build/corr_engine/views
MEMORIES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
MEMORY_LIBS = $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export MACRO_LIBS_SLOW = $(MEMORY_LIBS) $(ENGINE_VIEWS)/corr_engine_slow.lib
export MACRO_LIBS_FAST = $(MEMORY_LIBS) $(ENGINE_VIEWS)/corr_engine_fast.lib
export MACRO_LIBS_TYPICAL = $(MEMORY_LIBS) $(ENGINE_VIEWS)/corr_engine_typical.lib
export ADDITIONAL_LEFS = $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lef/$(name).lef) \
                         $(ENGINE_VIEWS)/corr_engine.lef
export SYNTH_BLACKBOXES = corr_engine
ENGINE_GDS ?= $(ROOT)/build/corr_engine/results/asap7/corr_engine/base/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)

# Synthesis takes the engine's ports from its RTL as a black box. Its Liberty
# view, read as a cell, breaks Yosys's hierarchy pass on the bus pins.
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export SYNTH_CANONICALIZE_TCL = $(STEPS)/blackbox_params.tcl

# Floorplan
# Fixed outline, sized at the RTL freeze for 53% utilization by the
# synthesized cells, memories and engines. It is 1.25:1, wider east to west,
# with a 2.16 um core margin.
export DIE_AREA = 0 0 244.035 196.092
export CORE_AREA = 2.16 2.16 241.866 193.86
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(STEPS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(STEPS)/top_macros.tcl
export PRE_TAPCELL_TCL = $(STEPS)/keepout.tcl
export POST_TAPCELL_TCL = $(STEPS)/row_taps.tcl
export PDN_TCL = $(STEPS)/top_pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export KEEPOUT_SIZE = 20

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20

# repair_design keeps a 30% slew margin because routed wires are longer than
# the global route estimates. A 20% margin still left 18 pins 5% over the
# limit at the fast corner.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SCAN_CHAINS = core_clk core_clk core_clk core_clk core_clk core_clk lane0_rclk lane1_rclk lane2_rclk ring_clk

# Clock tree
# SLVT buffers and clusters of 40 registers take one level out of the tree.
# post_cts.tcl lays a trunk of BUFx24 every 110 um, at twice the spacing, from
# the core_clk pin to the root in the middle of the die. The tree builder's
# delay buffers on the engine and clock gate branches are taken out, and
# stages go back ahead of the engines only while they bring the engines'
# estimated arrival nearer to the register median (auto).
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_TRUNK = core_clk 110 auto
export PRE_CTS_TCL = $(STEPS)/memory_clocks.tcl
# Clock buffers end at most 1 um past the last via stack of their rails, so
# that none stands on a row end fed from one side (supply_feeds.tcl).
export SUPPLY_FEED_REACH = 1.0
# The dump queues on the east edge get a branch of their own from the trunk's
# end (post_cts.tcl).
export MEMORY_BRANCH = u_chan_mgr.u_queue_*

# Hold reads about 8 ps worse after routing than at global route, so the top
# repairs to 15 ps.
export HOLD_SLACK_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(STEPS)/grt_repair.tcl

# ECO
# The routed database is repaired on its extracted parasitics. Hold is taken
# to 5 ps, and a register leaf over 45 ps of clock slew at the slow corner is
# split, since the typical corner reads a few ps more at sign-off.
export ECO_HOLD_MARGIN = 5
export ECO_CLOCK_SLEW = 45
# A core_clk sink later than 345 ps at the slow corner on the routed
# extraction gets an earlier driver, 5 ps inside the 350 ps insertion limit,
# and no edit may take a sink at or under that limit over it.
# An engine's clock pin counts with its own tree's latency past the pin,
# earliest and latest (run top-23b, own clock report; 88 to 110 ps on run
# top-16, before the tree builder's delay buffers came out). The far
# memories are taken to within 10 ps under the top's register median.
export ECO_LATE_CLOCK = 345
export ECO_CLOCK_LIMIT = 350
export ECO_ENGINE_TREE = slow {100 114} fast {68 80}
export ECO_BRANCH_WINDOW = 10
# A sink buffer still late after the branch edits may move onto a branch net
# whose driver stands within this many um of it (eco_clock.tcl).
export ECO_REPARENT_REACH = 60
# A port register later than core_clk's mean arrival plus this many ps gets
# an earlier sink buffer in the ECO and an SLVT leaf in the clock window
# step: 7.65 ps inside sign-off's port window of 5% of the period (41.65 ps),
# for the placement estimate's error on a moved leaf (up to 8.5 ps later at
# sign-off than predicted on run top-23b).
export ECO_PORT_WINDOW = 34

# Setup margin for the threshold-voltage swaps after the ECO route, on the
# flow's extraction. Flat timing reads an input port path about 18 ps worse
# than sign-off's view of the top, because the mean clock arrival that the
# port budgets count from then includes the engines' registers.
export VT_SETUP_MARGIN = 30

# Hold swaps after the threshold-voltage step take the final extraction's
# hold endpoints to the ECO's 5 ps.
export HOLD_SWAP_MARGIN = 5

# The clock window step then takes the spread of core_clk arrivals over both
# levels, on the flow's extraction, to within 75 ps at each corner, 5 ps
# inside the 80 ps skew limit (clock_window.tcl).
export CLOCK_WINDOW = 75
