# Settings common to both levels

export PLATFORM = asap7
ROOT := $(abspath $(FLOW_DIR)/..)
STEPS := $(FLOW_DIR)/scripts

# Design sources, as listed in the level's design file
# The simulation models under rtl/models are never read here, so the
# Liberty views of the macros stand in for them.
export SYNTH_HDL_FRONTEND = slang
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/$(DESIGN_NAME).json'))['files']))")
export VERILOG_FILES ?= $(filter-out $(ROOT)/rtl/models/%,$(wildcard $(addprefix $(ROOT)/,$(DESIGN_FILES))))

# Functional constraints
# SDC_FILE is unset in later stages, so the repair after the tree finds the
# file under a name of its own.
export SDC_FILE ?= $(ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export FLOW_SDC = $(SDC_FILE)
export SHIFT_SDC = $(ROOT)/constraints/$(DESIGN_NAME)_shift.sdc

# Synthesis
# The stock adder map and ABC's first pass give slow carry chains on ASAP7,
# so both are left out and LVT is named first for flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export DFF_MAP_FILE = $(STEPS)/scan_flops.v

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS_SLOW)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS_TYPICAL)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS_FAST)
export ADDITIONAL_LIBS = $(MACRO_LIBS_SLOW)

# Parasitics
export LAYER_PARASITICS_FILE = $(STEPS)/parasitics.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(STEPS)/scan_enable.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(STEPS)/scan_stitch.tcl
export SCAN_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(STEPS)/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(STEPS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Finishing
export GDS_ALLOW_EMPTY = fake.*
