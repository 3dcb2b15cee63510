# Jitter canceller top level

export DESIGN_NAME = jitter_canceller
export DESIGN_NICKNAME = jitter_canceller
export PLATFORM = asap7
export FLOW_SCRIPTS = flow/scripts

# Sources and constraints
# The lanes enter as their abstract: ORFS keeps every cell of
# ADDITIONAL_LIBS as a black box.
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/jitter_canceller/flow.sdc
export FLOW_SDC = flow/jitter_canceller/flow.sdc

# Macros: the lane abstract and the SRAMs
LANE_VIEWS ?= build/canceller_lane/views
LANE_LEF ?= build/canceller_lane/results/asap7/canceller_lane/base/canceller_lane.lef
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/canceller_lane_slow.lib

# Libraries
export ASAP7_USE_VT ?= LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/canceller_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/canceller_lane_fast.lib

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE ?=
export SYNTH_HIERARCHICAL ?= 0

# Floorplan
include flow/jitter_canceller/floorplan.mk
export FOOTPRINT_TCL = flow/jitter_canceller/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = flow/jitter_canceller/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY ?= 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/derate.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_pre.tcl
export SCAN_CHAINS = 40:core_clk 41:core_clk 42:core_clk 43:core_clk 44:rs_clk 45:ring_clk

# Clock tree
# Port budgets count from the mean register arrival, which exists once the
# tree is built: cts_post.tcl reads the SDC again, then repairs timing.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
