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
# The lane enters from its routed database after the ECO (flow variant eco1).
LANE_VARIANT ?= eco1
LANE_VIEWS ?= build/canceller_lane/views
LANE_LEF ?= build/canceller_lane/results/asap7/canceller_lane/$(LANE_VARIANT)/canceller_lane.lef
LANE_GDS ?= build/canceller_lane/results/asap7/canceller_lane/$(LANE_VARIANT)/6_final.gds
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/canceller_lane_slow.lib

# Merge the lane's layout when it exists; until then its cell stays empty
# in the top's GDS, as the SRAMs' always do.
export ADDITIONAL_GDS = $(wildcard $(LANE_GDS))
export GDS_ALLOW_EMPTY = $(if $(wildcard $(LANE_GDS)),fakeram.*,fakeram.*|canceller_lane)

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
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan_post.tcl
export PDN_TCL = flow/jitter_canceller/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pdn_post.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_tapcell_post.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY ?= 0.60

# Place for timing only. The placer's congestion estimate counts every
# tile over a lane as overflowed (58% of the tiles, the lanes' share of the
# die), inflated the cells by 40% and diverged (GPL-0305). Congestion is
# judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/derate.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_detail_place_pre.tcl
# Repair slew and capacitance to 80% of their limits
# The routed top read slews up to 440 ps against 320 at SS on 65 pins,
# mostly buffers of the history broadcast that span several lanes, which
# repair had held to the limit on the global route's estimate (top-base-2).
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20
export SCAN_CHAINS = 40:core_clk 41:core_clk 42:core_clk 43:core_clk 44:rs_clk 45:ring_clk

# Clock tree
# The tree builder clocks the top's registers alone. top_cts_post.tcl then
# builds the lane spine, delays the register tree to the lanes' latency,
# hangs the SRAMs on it, reads the SDC again for the port budgets and
# repairs timing.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Build without dummy loads: one of them found no free site in the packed
# delay line between the middle SRAMs (DPL-0036), and the balance after
# the tree pads the branches instead
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl

# Mean core_clk latency (ps) from a lane's pin to its registers at the
# slow corner, read on the routed lane (flow variant eco1, its SPEF and the
# views' constraints): 182.8 ps with a sharp edge at the pin, 188.7 with a
# 20 ps slew and 193.8 with 40 ps. The balance takes 210, which puts the
# lanes' registers about 20 ps ahead of the top's at SS and 12 ps at FF.
# The neighbours' dsp inputs reach the lane pins unbuffered, timed from
# the top's mean register arrival, and missed hold by 7.4 ps at FF with
# the lanes balanced exactly.
export LANE_CORE_CLOCK_LATENCY ?= 210
export HOLD_SLACK_MARGIN = 10

# Repair setup to 20 ps beyond the global route's estimate
# Extraction after detailed route read the ring's register-write decode
# 79 ps worse than global route had (top-base-2); the routed ECO repairs
# the rest on extracted wires.
export SETUP_SLACK_MARGIN ?= 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl
export TOP_M6_ADJUSTMENT ?= 0.10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose

# Repair after global route with room for the routed wires
# On the routed base of top-route-9 the broadcast nets that this repair had
# brought to 96 ps at the lane pins read up to 126.4 ps, 31% more, and two
# scan shift paths into the banks lost 13 ps of hold at FF. The stage takes
# the lane pins to 78 ps, hold to 16 ps and setup to 40 ps.
export GRT_SLEW_MARGIN ?= 35
export GRT_SETUP_SLACK_MARGIN ?= 40
export GRT_HOLD_SLACK_MARGIN ?= 16

# Assign layers by wire resistance
# Without it the long buses of the strip stayed on M2 and M3, where a
# BUFx6f took 150 ps for a 40 fF net, and global route read -243 ps on
# the ring's register reads.
export ENABLE_RESISTANCE_AWARE = 1

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_post.tcl

# Reports
# The stage metrics cost minutes a stage at this size and are not read.
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_pre.tcl
