# Canceller lane partition

export DESIGN_NAME = canceller_lane
export DESIGN_NICKNAME = canceller_lane
export PLATFORM = asap7
export FLOW_SCRIPTS = flow/scripts

# Sources and constraints
export VERILOG_FILES = rtl/common/sync_2ff.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/canceller_lane/flow.sdc
export FLOW_SDC = flow/canceller_lane/flow.sdc

# Libraries
# LVT flops and clock buffers, RVT and LVT logic: the lane meets 1 GHz with
# no SLVT at all (placed slack +169 ps, against -64 ps for the stock
# settings with SLVT). SLVT is loaded only for the forwarded-clock cells
# that the RTL instantiates; DONT_USE_CELLS in the Makefile bars it from
# synthesis and repair, and the fill list leaves it out.
export ASAP7_USE_VT ?= LVT RVT SLVT
override export FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
# Without the platform's adder map, ABC maps the tap update and the FIR
# sums for delay rather than to ripple chains of FAx1 (placed slack +169
# ps against -64 ps, for 21% more cell area).
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE ?=
export SYNTH_HIERARCHICAL ?= 0

# Floorplan
include flow/canceller_lane/floorplan.mk
export FOOTPRINT_TCL = flow/canceller_lane/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = flow/canceller_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The forwarded-clock cells are fixed beside the front-end pins before the
# first global placement, so that the rest of the lane is placed around them.
export PLACE_DENSITY ?= 0.66
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/forwarded_clock_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/derate.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_pre.tcl
export SCAN_CHAINS = 0:core_clk 1:core_clk 2:core_clk 3:core_clk 4:lane_clk

# Timing repair
# Hold is repaired with margin because flat timing at the top reads hold
# inside a block a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Clock tree
# Port budgets count from the mean register arrival, which exists once the
# tree is built: cts_post.tcl reads the SDC again, then repairs timing.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts_post.tcl
