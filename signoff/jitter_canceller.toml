# Top-level sign-off configuration
include = "signoff/jitter_canceller.limits.toml"
design = "designs/jitter_canceller.json"
patience = 4

# Where the lane's layout and timing views come from, and the top as
# delivered: its routed database after the ECO (flow variant eco1)
[vars]
lane_results = "build/canceller_lane/results/asap7/canceller_lane/eco1"
lane_views = "build/canceller_lane/views"
top_results = "build/jitter_canceller/results/asap7/jitter_canceller/eco1"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# Corners with the SLVT cells that the lane's RTL instantiates
# The top's own netlist uses LVT and RVT only, so the lane's forwarded-clock
# cells would have no model where the top's RTL is read beside the lane.
[[corner]]
name = "SS"
role = "slow"
extra_lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
extra_lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
extra_lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

[[mode]]
name = "func"
sdc = ["constraints/jitter_canceller_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jitter_canceller_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "canceller_lane"
lef = "$lane_results/canceller_lane.lef"
gds = "$lane_results/6_final.gds"
lib = { slow = "$lane_views/canceller_lane_slow.lib", typical = "$lane_views/canceller_lane_typical.lib", fast = "$lane_views/canceller_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# Port budgets in shift mode, as in functional mode, and of the scan ports
[[timing.port]]
name = "dsp*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rs_data*"
modes = ["shift"]
input_ns = [0.6, 1.3]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "fe*"
modes = ["shift"]
output_ns = [-0.5, 0.0]

[[timing.port]]
name = "pi_fclk*"
output_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Supply straps reach M9, above the signal layers
[routing]
top_supply_layer = "M9"

# Bumps: points every 2 um on the M9 straps under each 20 um pad, written
# by flow/scripts/top_bumps.tcl (make top-bumps)
[power]
sources.VDD = [
  ["M9", 27.700, 5.520],
  ["M9", 27.700, 7.520],
  ["M9", 27.700, 9.520],
  ["M9", 27.700, 11.520],
  ["M9", 27.700, 13.520],
  ["M9", 27.700, 15.520],
  ["M9", 27.700, 17.520],
  ["M9", 27.700, 19.520],
  ["M9", 27.700, 21.520],
  ["M9", 27.700, 23.520],
  ["M9", 16.900, 5.520],
  ["M9", 16.900, 7.520],
  ["M9", 16.900, 9.520],
  ["M9", 16.900, 11.520],
  ["M9", 16.900, 13.520],
  ["M9", 16.900, 15.520],
  ["M9", 16.900, 17.520],
  ["M9", 16.900, 19.520],
  ["M9", 16.900, 21.520],
  ["M9", 16.900, 23.520],
  ["M9", 27.700, 85.520],
  ["M9", 27.700, 87.520],
  ["M9", 27.700, 89.520],
  ["M9", 27.700, 91.520],
  ["M9", 27.700, 93.520],
  ["M9", 27.700, 95.520],
  ["M9", 27.700, 97.520],
  ["M9", 27.700, 99.520],
  ["M9", 27.700, 101.520],
  ["M9", 27.700, 103.520],
  ["M9", 16.900, 85.520],
  ["M9", 16.900, 87.520],
  ["M9", 16.900, 89.520],
  ["M9", 16.900, 91.520],
  ["M9", 16.900, 93.520],
  ["M9", 16.900, 95.520],
  ["M9", 16.900, 97.520],
  ["M9", 16.900, 99.520],
  ["M9", 16.900, 101.520],
  ["M9", 16.900, 103.520],
  ["M9", 70.900, 45.520],
  ["M9", 70.900, 47.520],
  ["M9", 70.900, 49.520],
  ["M9", 70.900, 51.520],
  ["M9", 70.900, 53.520],
  ["M9", 70.900, 55.520],
  ["M9", 70.900, 57.520],
  ["M9", 70.900, 59.520],
  ["M9", 70.900, 61.520],
  ["M9", 70.900, 63.520],
  ["M9", 60.100, 45.520],
  ["M9", 60.100, 47.520],
  ["M9", 60.100, 49.520],
  ["M9", 60.100, 51.520],
  ["M9", 60.100, 53.520],
  ["M9", 60.100, 55.520],
  ["M9", 60.100, 57.520],
  ["M9", 60.100, 59.520],
  ["M9", 60.100, 61.520],
  ["M9", 60.100, 63.520],
  ["M9", 70.900, 125.520],
  ["M9", 70.900, 127.520],
  ["M9", 70.900, 129.520],
  ["M9", 70.900, 131.520],
  ["M9", 70.900, 133.520],
  ["M9", 70.900, 135.520],
  ["M9", 70.900, 137.520],
  ["M9", 70.900, 139.520],
  ["M9", 70.900, 141.520],
  ["M9", 70.900, 143.520],
  ["M9", 60.100, 125.520],
  ["M9", 60.100, 127.520],
  ["M9", 60.100, 129.520],
  ["M9", 60.100, 131.520],
  ["M9", 60.100, 133.520],
  ["M9", 60.100, 135.520],
  ["M9", 60.100, 137.520],
  ["M9", 60.100, 139.520],
  ["M9", 60.100, 141.520],
  ["M9", 60.100, 143.520],
  ["M9", 114.100, 5.520],
  ["M9", 114.100, 7.520],
  ["M9", 114.100, 9.520],
  ["M9", 114.100, 11.520],
  ["M9", 114.100, 13.520],
  ["M9", 114.100, 15.520],
  ["M9", 114.100, 17.520],
  ["M9", 114.100, 19.520],
  ["M9", 114.100, 21.520],
  ["M9", 114.100, 23.520],
  ["M9", 103.300, 5.520],
  ["M9", 103.300, 7.520],
  ["M9", 103.300, 9.520],
  ["M9", 103.300, 11.520],
  ["M9", 103.300, 13.520],
  ["M9", 103.300, 15.520],
  ["M9", 103.300, 17.520],
  ["M9", 103.300, 19.520],
  ["M9", 103.300, 21.520],
  ["M9", 103.300, 23.520],
  ["M9", 114.100, 85.520],
  ["M9", 114.100, 87.520],
  ["M9", 114.100, 89.520],
  ["M9", 114.100, 91.520],
  ["M9", 114.100, 93.520],
  ["M9", 114.100, 95.520],
  ["M9", 114.100, 97.520],
  ["M9", 114.100, 99.520],
  ["M9", 114.100, 101.520],
  ["M9", 114.100, 103.520],
  ["M9", 103.300, 85.520],
  ["M9", 103.300, 87.520],
  ["M9", 103.300, 89.520],
  ["M9", 103.300, 91.520],
  ["M9", 103.300, 93.520],
  ["M9", 103.300, 95.520],
  ["M9", 103.300, 97.520],
  ["M9", 103.300, 99.520],
  ["M9", 103.300, 101.520],
  ["M9", 103.300, 103.520],
  ["M9", 146.500, 45.520],
  ["M9", 146.500, 47.520],
  ["M9", 146.500, 49.520],
  ["M9", 146.500, 51.520],
  ["M9", 146.500, 53.520],
  ["M9", 146.500, 55.520],
  ["M9", 146.500, 57.520],
  ["M9", 146.500, 59.520],
  ["M9", 146.500, 61.520],
  ["M9", 146.500, 63.520],
  ["M9", 135.700, 45.520],
  ["M9", 135.700, 47.520],
  ["M9", 135.700, 49.520],
  ["M9", 135.700, 51.520],
  ["M9", 135.700, 53.520],
  ["M9", 135.700, 55.520],
  ["M9", 135.700, 57.520],
  ["M9", 135.700, 59.520],
  ["M9", 135.700, 61.520],
  ["M9", 135.700, 63.520],
  ["M9", 146.500, 125.520],
  ["M9", 146.500, 127.520],
  ["M9", 146.500, 129.520],
  ["M9", 146.500, 131.520],
  ["M9", 146.500, 133.520],
  ["M9", 146.500, 135.520],
  ["M9", 146.500, 137.520],
  ["M9", 146.500, 139.520],
  ["M9", 146.500, 141.520],
  ["M9", 146.500, 143.520],
  ["M9", 135.700, 125.520],
  ["M9", 135.700, 127.520],
  ["M9", 135.700, 129.520],
  ["M9", 135.700, 131.520],
  ["M9", 135.700, 133.520],
  ["M9", 135.700, 135.520],
  ["M9", 135.700, 137.520],
  ["M9", 135.700, 139.520],
  ["M9", 135.700, 141.520],
  ["M9", 135.700, 143.520],
  ["M9", 189.700, 5.520],
  ["M9", 189.700, 7.520],
  ["M9", 189.700, 9.520],
  ["M9", 189.700, 11.520],
  ["M9", 189.700, 13.520],
  ["M9", 189.700, 15.520],
  ["M9", 189.700, 17.520],
  ["M9", 189.700, 19.520],
  ["M9", 189.700, 21.520],
  ["M9", 189.700, 23.520],
  ["M9", 178.900, 5.520],
  ["M9", 178.900, 7.520],
  ["M9", 178.900, 9.520],
  ["M9", 178.900, 11.520],
  ["M9", 178.900, 13.520],
  ["M9", 178.900, 15.520],
  ["M9", 178.900, 17.520],
  ["M9", 178.900, 19.520],
  ["M9", 178.900, 21.520],
  ["M9", 178.900, 23.520],
  ["M9", 189.700, 85.520],
  ["M9", 189.700, 87.520],
  ["M9", 189.700, 89.520],
  ["M9", 189.700, 91.520],
  ["M9", 189.700, 93.520],
  ["M9", 189.700, 95.520],
  ["M9", 189.700, 97.520],
  ["M9", 189.700, 99.520],
  ["M9", 189.700, 101.520],
  ["M9", 189.700, 103.520],
  ["M9", 178.900, 85.520],
  ["M9", 178.900, 87.520],
  ["M9", 178.900, 89.520],
  ["M9", 178.900, 91.520],
  ["M9", 178.900, 93.520],
  ["M9", 178.900, 95.520],
  ["M9", 178.900, 97.520],
  ["M9", 178.900, 99.520],
  ["M9", 178.900, 101.520],
  ["M9", 178.900, 103.520],
  ["M9", 232.900, 45.520],
  ["M9", 232.900, 47.520],
  ["M9", 232.900, 49.520],
  ["M9", 232.900, 51.520],
  ["M9", 232.900, 53.520],
  ["M9", 232.900, 55.520],
  ["M9", 232.900, 57.520],
  ["M9", 232.900, 59.520],
  ["M9", 232.900, 61.520],
  ["M9", 232.900, 63.520],
  ["M9", 222.100, 45.520],
  ["M9", 222.100, 47.520],
  ["M9", 222.100, 49.520],
  ["M9", 222.100, 51.520],
  ["M9", 222.100, 53.520],
  ["M9", 222.100, 55.520],
  ["M9", 222.100, 57.520],
  ["M9", 222.100, 59.520],
  ["M9", 222.100, 61.520],
  ["M9", 222.100, 63.520],
  ["M9", 232.900, 125.520],
  ["M9", 232.900, 127.520],
  ["M9", 232.900, 129.520],
  ["M9", 232.900, 131.520],
  ["M9", 232.900, 133.520],
  ["M9", 232.900, 135.520],
  ["M9", 232.900, 137.520],
  ["M9", 232.900, 139.520],
  ["M9", 232.900, 141.520],
  ["M9", 232.900, 143.520],
  ["M9", 222.100, 125.520],
  ["M9", 222.100, 127.520],
  ["M9", 222.100, 129.520],
  ["M9", 222.100, 131.520],
  ["M9", 222.100, 133.520],
  ["M9", 222.100, 135.520],
  ["M9", 222.100, 137.520],
  ["M9", 222.100, 139.520],
  ["M9", 222.100, 141.520],
  ["M9", 222.100, 143.520],
  ["M9", 265.300, 5.520],
  ["M9", 265.300, 7.520],
  ["M9", 265.300, 9.520],
  ["M9", 265.300, 11.520],
  ["M9", 265.300, 13.520],
  ["M9", 265.300, 15.520],
  ["M9", 265.300, 17.520],
  ["M9", 265.300, 19.520],
  ["M9", 265.300, 21.520],
  ["M9", 265.300, 23.520],
  ["M9", 254.500, 5.520],
  ["M9", 254.500, 7.520],
  ["M9", 254.500, 9.520],
  ["M9", 254.500, 11.520],
  ["M9", 254.500, 13.520],
  ["M9", 254.500, 15.520],
  ["M9", 254.500, 17.520],
  ["M9", 254.500, 19.520],
  ["M9", 254.500, 21.520],
  ["M9", 254.500, 23.520],
  ["M9", 265.300, 85.520],
  ["M9", 265.300, 87.520],
  ["M9", 265.300, 89.520],
  ["M9", 265.300, 91.520],
  ["M9", 265.300, 93.520],
  ["M9", 265.300, 95.520],
  ["M9", 265.300, 97.520],
  ["M9", 265.300, 99.520],
  ["M9", 265.300, 101.520],
  ["M9", 265.300, 103.520],
  ["M9", 254.500, 85.520],
  ["M9", 254.500, 87.520],
  ["M9", 254.500, 89.520],
  ["M9", 254.500, 91.520],
  ["M9", 254.500, 93.520],
  ["M9", 254.500, 95.520],
  ["M9", 254.500, 97.520],
  ["M9", 254.500, 99.520],
  ["M9", 254.500, 101.520],
  ["M9", 254.500, 103.520],
  ["M9", 308.500, 45.520],
  ["M9", 308.500, 47.520],
  ["M9", 308.500, 49.520],
  ["M9", 308.500, 51.520],
  ["M9", 308.500, 53.520],
  ["M9", 308.500, 55.520],
  ["M9", 308.500, 57.520],
  ["M9", 308.500, 59.520],
  ["M9", 308.500, 61.520],
  ["M9", 308.500, 63.520],
  ["M9", 297.700, 45.520],
  ["M9", 297.700, 47.520],
  ["M9", 297.700, 49.520],
  ["M9", 297.700, 51.520],
  ["M9", 297.700, 53.520],
  ["M9", 297.700, 55.520],
  ["M9", 297.700, 57.520],
  ["M9", 297.700, 59.520],
  ["M9", 297.700, 61.520],
  ["M9", 297.700, 63.520],
  ["M9", 308.500, 125.520],
  ["M9", 308.500, 127.520],
  ["M9", 308.500, 129.520],
  ["M9", 308.500, 131.520],
  ["M9", 308.500, 133.520],
  ["M9", 308.500, 135.520],
  ["M9", 308.500, 137.520],
  ["M9", 308.500, 139.520],
  ["M9", 308.500, 141.520],
  ["M9", 308.500, 143.520],
  ["M9", 297.700, 125.520],
  ["M9", 297.700, 127.520],
  ["M9", 297.700, 129.520],
  ["M9", 297.700, 131.520],
  ["M9", 297.700, 133.520],
  ["M9", 297.700, 135.520],
  ["M9", 297.700, 137.520],
  ["M9", 297.700, 139.520],
  ["M9", 297.700, 141.520],
  ["M9", 297.700, 143.520],
  ["M9", 351.700, 5.520],
  ["M9", 351.700, 7.520],
  ["M9", 351.700, 9.520],
  ["M9", 351.700, 11.520],
  ["M9", 351.700, 13.520],
  ["M9", 351.700, 15.520],
  ["M9", 351.700, 17.520],
  ["M9", 351.700, 19.520],
  ["M9", 351.700, 21.520],
  ["M9", 351.700, 23.520],
  ["M9", 340.900, 5.520],
  ["M9", 340.900, 7.520],
  ["M9", 340.900, 9.520],
  ["M9", 340.900, 11.520],
  ["M9", 340.900, 13.520],
  ["M9", 340.900, 15.520],
  ["M9", 340.900, 17.520],
  ["M9", 340.900, 19.520],
  ["M9", 340.900, 21.520],
  ["M9", 340.900, 23.520],
  ["M9", 351.700, 85.520],
  ["M9", 351.700, 87.520],
  ["M9", 351.700, 89.520],
  ["M9", 351.700, 91.520],
  ["M9", 351.700, 93.520],
  ["M9", 351.700, 95.520],
  ["M9", 351.700, 97.520],
  ["M9", 351.700, 99.520],
  ["M9", 351.700, 101.520],
  ["M9", 351.700, 103.520],
  ["M9", 340.900, 85.520],
  ["M9", 340.900, 87.520],
  ["M9", 340.900, 89.520],
  ["M9", 340.900, 91.520],
  ["M9", 340.900, 93.520],
  ["M9", 340.900, 95.520],
  ["M9", 340.900, 97.520],
  ["M9", 340.900, 99.520],
  ["M9", 340.900, 101.520],
  ["M9", 340.900, 103.520],
  ["M9", 384.100, 45.520],
  ["M9", 384.100, 47.520],
  ["M9", 384.100, 49.520],
  ["M9", 384.100, 51.520],
  ["M9", 384.100, 53.520],
  ["M9", 384.100, 55.520],
  ["M9", 384.100, 57.520],
  ["M9", 384.100, 59.520],
  ["M9", 384.100, 61.520],
  ["M9", 384.100, 63.520],
  ["M9", 373.300, 45.520],
  ["M9", 373.300, 47.520],
  ["M9", 373.300, 49.520],
  ["M9", 373.300, 51.520],
  ["M9", 373.300, 53.520],
  ["M9", 373.300, 55.520],
  ["M9", 373.300, 57.520],
  ["M9", 373.300, 59.520],
  ["M9", 373.300, 61.520],
  ["M9", 373.300, 63.520],
  ["M9", 384.100, 125.520],
  ["M9", 384.100, 127.520],
  ["M9", 384.100, 129.520],
  ["M9", 384.100, 131.520],
  ["M9", 384.100, 133.520],
  ["M9", 384.100, 135.520],
  ["M9", 384.100, 137.520],
  ["M9", 384.100, 139.520],
  ["M9", 384.100, 141.520],
  ["M9", 384.100, 143.520],
  ["M9", 373.300, 125.520],
  ["M9", 373.300, 127.520],
  ["M9", 373.300, 129.520],
  ["M9", 373.300, 131.520],
  ["M9", 373.300, 133.520],
  ["M9", 373.300, 135.520],
  ["M9", 373.300, 137.520],
  ["M9", 373.300, 139.520],
  ["M9", 373.300, 141.520],
  ["M9", 373.300, 143.520],
  ["M9", 427.300, 5.520],
  ["M9", 427.300, 7.520],
  ["M9", 427.300, 9.520],
  ["M9", 427.300, 11.520],
  ["M9", 427.300, 13.520],
  ["M9", 427.300, 15.520],
  ["M9", 427.300, 17.520],
  ["M9", 427.300, 19.520],
  ["M9", 427.300, 21.520],
  ["M9", 427.300, 23.520],
  ["M9", 416.500, 5.520],
  ["M9", 416.500, 7.520],
  ["M9", 416.500, 9.520],
  ["M9", 416.500, 11.520],
  ["M9", 416.500, 13.520],
  ["M9", 416.500, 15.520],
  ["M9", 416.500, 17.520],
  ["M9", 416.500, 19.520],
  ["M9", 416.500, 21.520],
  ["M9", 416.500, 23.520],
  ["M9", 427.300, 85.520],
  ["M9", 427.300, 87.520],
  ["M9", 427.300, 89.520],
  ["M9", 427.300, 91.520],
  ["M9", 427.300, 93.520],
  ["M9", 427.300, 95.520],
  ["M9", 427.300, 97.520],
  ["M9", 427.300, 99.520],
  ["M9", 427.300, 101.520],
  ["M9", 427.300, 103.520],
  ["M9", 416.500, 85.520],
  ["M9", 416.500, 87.520],
  ["M9", 416.500, 89.520],
  ["M9", 416.500, 91.520],
  ["M9", 416.500, 93.520],
  ["M9", 416.500, 95.520],
  ["M9", 416.500, 97.520],
  ["M9", 416.500, 99.520],
  ["M9", 416.500, 101.520],
  ["M9", 416.500, 103.520],
]
sources.VSS = [
  ["M9", 25.600, 45.520],
  ["M9", 25.600, 47.520],
  ["M9", 25.600, 49.520],
  ["M9", 25.600, 51.520],
  ["M9", 25.600, 53.520],
  ["M9", 25.600, 55.520],
  ["M9", 25.600, 57.520],
  ["M9", 25.600, 59.520],
  ["M9", 25.600, 61.520],
  ["M9", 25.600, 63.520],
  ["M9", 14.800, 45.520],
  ["M9", 14.800, 47.520],
  ["M9", 14.800, 49.520],
  ["M9", 14.800, 51.520],
  ["M9", 14.800, 53.520],
  ["M9", 14.800, 55.520],
  ["M9", 14.800, 57.520],
  ["M9", 14.800, 59.520],
  ["M9", 14.800, 61.520],
  ["M9", 14.800, 63.520],
  ["M9", 25.600, 125.520],
  ["M9", 25.600, 127.520],
  ["M9", 25.600, 129.520],
  ["M9", 25.600, 131.520],
  ["M9", 25.600, 133.520],
  ["M9", 25.600, 135.520],
  ["M9", 25.600, 137.520],
  ["M9", 25.600, 139.520],
  ["M9", 25.600, 141.520],
  ["M9", 25.600, 143.520],
  ["M9", 14.800, 125.520],
  ["M9", 14.800, 127.520],
  ["M9", 14.800, 129.520],
  ["M9", 14.800, 131.520],
  ["M9", 14.800, 133.520],
  ["M9", 14.800, 135.520],
  ["M9", 14.800, 137.520],
  ["M9", 14.800, 139.520],
  ["M9", 14.800, 141.520],
  ["M9", 14.800, 143.520],
  ["M9", 68.800, 5.520],
  ["M9", 68.800, 7.520],
  ["M9", 68.800, 9.520],
  ["M9", 68.800, 11.520],
  ["M9", 68.800, 13.520],
  ["M9", 68.800, 15.520],
  ["M9", 68.800, 17.520],
  ["M9", 68.800, 19.520],
  ["M9", 68.800, 21.520],
  ["M9", 68.800, 23.520],
  ["M9", 58.000, 5.520],
  ["M9", 58.000, 7.520],
  ["M9", 58.000, 9.520],
  ["M9", 58.000, 11.520],
  ["M9", 58.000, 13.520],
  ["M9", 58.000, 15.520],
  ["M9", 58.000, 17.520],
  ["M9", 58.000, 19.520],
  ["M9", 58.000, 21.520],
  ["M9", 58.000, 23.520],
  ["M9", 68.800, 85.520],
  ["M9", 68.800, 87.520],
  ["M9", 68.800, 89.520],
  ["M9", 68.800, 91.520],
  ["M9", 68.800, 93.520],
  ["M9", 68.800, 95.520],
  ["M9", 68.800, 97.520],
  ["M9", 68.800, 99.520],
  ["M9", 68.800, 101.520],
  ["M9", 68.800, 103.520],
  ["M9", 58.000, 85.520],
  ["M9", 58.000, 87.520],
  ["M9", 58.000, 89.520],
  ["M9", 58.000, 91.520],
  ["M9", 58.000, 93.520],
  ["M9", 58.000, 95.520],
  ["M9", 58.000, 97.520],
  ["M9", 58.000, 99.520],
  ["M9", 58.000, 101.520],
  ["M9", 58.000, 103.520],
  ["M9", 112.000, 45.520],
  ["M9", 112.000, 47.520],
  ["M9", 112.000, 49.520],
  ["M9", 112.000, 51.520],
  ["M9", 112.000, 53.520],
  ["M9", 112.000, 55.520],
  ["M9", 112.000, 57.520],
  ["M9", 112.000, 59.520],
  ["M9", 112.000, 61.520],
  ["M9", 112.000, 63.520],
  ["M9", 101.200, 45.520],
  ["M9", 101.200, 47.520],
  ["M9", 101.200, 49.520],
  ["M9", 101.200, 51.520],
  ["M9", 101.200, 53.520],
  ["M9", 101.200, 55.520],
  ["M9", 101.200, 57.520],
  ["M9", 101.200, 59.520],
  ["M9", 101.200, 61.520],
  ["M9", 101.200, 63.520],
  ["M9", 112.000, 125.520],
  ["M9", 112.000, 127.520],
  ["M9", 112.000, 129.520],
  ["M9", 112.000, 131.520],
  ["M9", 112.000, 133.520],
  ["M9", 112.000, 135.520],
  ["M9", 112.000, 137.520],
  ["M9", 112.000, 139.520],
  ["M9", 112.000, 141.520],
  ["M9", 112.000, 143.520],
  ["M9", 101.200, 125.520],
  ["M9", 101.200, 127.520],
  ["M9", 101.200, 129.520],
  ["M9", 101.200, 131.520],
  ["M9", 101.200, 133.520],
  ["M9", 101.200, 135.520],
  ["M9", 101.200, 137.520],
  ["M9", 101.200, 139.520],
  ["M9", 101.200, 141.520],
  ["M9", 101.200, 143.520],
  ["M9", 144.400, 5.520],
  ["M9", 144.400, 7.520],
  ["M9", 144.400, 9.520],
  ["M9", 144.400, 11.520],
  ["M9", 144.400, 13.520],
  ["M9", 144.400, 15.520],
  ["M9", 144.400, 17.520],
  ["M9", 144.400, 19.520],
  ["M9", 144.400, 21.520],
  ["M9", 144.400, 23.520],
  ["M9", 133.600, 5.520],
  ["M9", 133.600, 7.520],
  ["M9", 133.600, 9.520],
  ["M9", 133.600, 11.520],
  ["M9", 133.600, 13.520],
  ["M9", 133.600, 15.520],
  ["M9", 133.600, 17.520],
  ["M9", 133.600, 19.520],
  ["M9", 133.600, 21.520],
  ["M9", 133.600, 23.520],
  ["M9", 144.400, 85.520],
  ["M9", 144.400, 87.520],
  ["M9", 144.400, 89.520],
  ["M9", 144.400, 91.520],
  ["M9", 144.400, 93.520],
  ["M9", 144.400, 95.520],
  ["M9", 144.400, 97.520],
  ["M9", 144.400, 99.520],
  ["M9", 144.400, 101.520],
  ["M9", 144.400, 103.520],
  ["M9", 133.600, 85.520],
  ["M9", 133.600, 87.520],
  ["M9", 133.600, 89.520],
  ["M9", 133.600, 91.520],
  ["M9", 133.600, 93.520],
  ["M9", 133.600, 95.520],
  ["M9", 133.600, 97.520],
  ["M9", 133.600, 99.520],
  ["M9", 133.600, 101.520],
  ["M9", 133.600, 103.520],
  ["M9", 187.600, 45.520],
  ["M9", 187.600, 47.520],
  ["M9", 187.600, 49.520],
  ["M9", 187.600, 51.520],
  ["M9", 187.600, 53.520],
  ["M9", 187.600, 55.520],
  ["M9", 187.600, 57.520],
  ["M9", 187.600, 59.520],
  ["M9", 187.600, 61.520],
  ["M9", 187.600, 63.520],
  ["M9", 176.800, 45.520],
  ["M9", 176.800, 47.520],
  ["M9", 176.800, 49.520],
  ["M9", 176.800, 51.520],
  ["M9", 176.800, 53.520],
  ["M9", 176.800, 55.520],
  ["M9", 176.800, 57.520],
  ["M9", 176.800, 59.520],
  ["M9", 176.800, 61.520],
  ["M9", 176.800, 63.520],
  ["M9", 187.600, 125.520],
  ["M9", 187.600, 127.520],
  ["M9", 187.600, 129.520],
  ["M9", 187.600, 131.520],
  ["M9", 187.600, 133.520],
  ["M9", 187.600, 135.520],
  ["M9", 187.600, 137.520],
  ["M9", 187.600, 139.520],
  ["M9", 187.600, 141.520],
  ["M9", 187.600, 143.520],
  ["M9", 176.800, 125.520],
  ["M9", 176.800, 127.520],
  ["M9", 176.800, 129.520],
  ["M9", 176.800, 131.520],
  ["M9", 176.800, 133.520],
  ["M9", 176.800, 135.520],
  ["M9", 176.800, 137.520],
  ["M9", 176.800, 139.520],
  ["M9", 176.800, 141.520],
  ["M9", 176.800, 143.520],
  ["M9", 230.800, 5.520],
  ["M9", 230.800, 7.520],
  ["M9", 230.800, 9.520],
  ["M9", 230.800, 11.520],
  ["M9", 230.800, 13.520],
  ["M9", 230.800, 15.520],
  ["M9", 230.800, 17.520],
  ["M9", 230.800, 19.520],
  ["M9", 230.800, 21.520],
  ["M9", 230.800, 23.520],
  ["M9", 220.000, 5.520],
  ["M9", 220.000, 7.520],
  ["M9", 220.000, 9.520],
  ["M9", 220.000, 11.520],
  ["M9", 220.000, 13.520],
  ["M9", 220.000, 15.520],
  ["M9", 220.000, 17.520],
  ["M9", 220.000, 19.520],
  ["M9", 220.000, 21.520],
  ["M9", 220.000, 23.520],
  ["M9", 230.800, 85.520],
  ["M9", 230.800, 87.520],
  ["M9", 230.800, 89.520],
  ["M9", 230.800, 91.520],
  ["M9", 230.800, 93.520],
  ["M9", 230.800, 95.520],
  ["M9", 230.800, 97.520],
  ["M9", 230.800, 99.520],
  ["M9", 230.800, 101.520],
  ["M9", 230.800, 103.520],
  ["M9", 220.000, 85.520],
  ["M9", 220.000, 87.520],
  ["M9", 220.000, 89.520],
  ["M9", 220.000, 91.520],
  ["M9", 220.000, 93.520],
  ["M9", 220.000, 95.520],
  ["M9", 220.000, 97.520],
  ["M9", 220.000, 99.520],
  ["M9", 220.000, 101.520],
  ["M9", 220.000, 103.520],
  ["M9", 274.000, 45.520],
  ["M9", 274.000, 47.520],
  ["M9", 274.000, 49.520],
  ["M9", 274.000, 51.520],
  ["M9", 274.000, 53.520],
  ["M9", 274.000, 55.520],
  ["M9", 274.000, 57.520],
  ["M9", 274.000, 59.520],
  ["M9", 274.000, 61.520],
  ["M9", 274.000, 63.520],
  ["M9", 263.200, 45.520],
  ["M9", 263.200, 47.520],
  ["M9", 263.200, 49.520],
  ["M9", 263.200, 51.520],
  ["M9", 263.200, 53.520],
  ["M9", 263.200, 55.520],
  ["M9", 263.200, 57.520],
  ["M9", 263.200, 59.520],
  ["M9", 263.200, 61.520],
  ["M9", 263.200, 63.520],
  ["M9", 274.000, 125.520],
  ["M9", 274.000, 127.520],
  ["M9", 274.000, 129.520],
  ["M9", 274.000, 131.520],
  ["M9", 274.000, 133.520],
  ["M9", 274.000, 135.520],
  ["M9", 274.000, 137.520],
  ["M9", 274.000, 139.520],
  ["M9", 274.000, 141.520],
  ["M9", 274.000, 143.520],
  ["M9", 263.200, 125.520],
  ["M9", 263.200, 127.520],
  ["M9", 263.200, 129.520],
  ["M9", 263.200, 131.520],
  ["M9", 263.200, 133.520],
  ["M9", 263.200, 135.520],
  ["M9", 263.200, 137.520],
  ["M9", 263.200, 139.520],
  ["M9", 263.200, 141.520],
  ["M9", 263.200, 143.520],
  ["M9", 306.400, 5.520],
  ["M9", 306.400, 7.520],
  ["M9", 306.400, 9.520],
  ["M9", 306.400, 11.520],
  ["M9", 306.400, 13.520],
  ["M9", 306.400, 15.520],
  ["M9", 306.400, 17.520],
  ["M9", 306.400, 19.520],
  ["M9", 306.400, 21.520],
  ["M9", 306.400, 23.520],
  ["M9", 295.600, 5.520],
  ["M9", 295.600, 7.520],
  ["M9", 295.600, 9.520],
  ["M9", 295.600, 11.520],
  ["M9", 295.600, 13.520],
  ["M9", 295.600, 15.520],
  ["M9", 295.600, 17.520],
  ["M9", 295.600, 19.520],
  ["M9", 295.600, 21.520],
  ["M9", 295.600, 23.520],
  ["M9", 306.400, 85.520],
  ["M9", 306.400, 87.520],
  ["M9", 306.400, 89.520],
  ["M9", 306.400, 91.520],
  ["M9", 306.400, 93.520],
  ["M9", 306.400, 95.520],
  ["M9", 306.400, 97.520],
  ["M9", 306.400, 99.520],
  ["M9", 306.400, 101.520],
  ["M9", 306.400, 103.520],
  ["M9", 295.600, 85.520],
  ["M9", 295.600, 87.520],
  ["M9", 295.600, 89.520],
  ["M9", 295.600, 91.520],
  ["M9", 295.600, 93.520],
  ["M9", 295.600, 95.520],
  ["M9", 295.600, 97.520],
  ["M9", 295.600, 99.520],
  ["M9", 295.600, 101.520],
  ["M9", 295.600, 103.520],
  ["M9", 349.600, 45.520],
  ["M9", 349.600, 47.520],
  ["M9", 349.600, 49.520],
  ["M9", 349.600, 51.520],
  ["M9", 349.600, 53.520],
  ["M9", 349.600, 55.520],
  ["M9", 349.600, 57.520],
  ["M9", 349.600, 59.520],
  ["M9", 349.600, 61.520],
  ["M9", 349.600, 63.520],
  ["M9", 338.800, 45.520],
  ["M9", 338.800, 47.520],
  ["M9", 338.800, 49.520],
  ["M9", 338.800, 51.520],
  ["M9", 338.800, 53.520],
  ["M9", 338.800, 55.520],
  ["M9", 338.800, 57.520],
  ["M9", 338.800, 59.520],
  ["M9", 338.800, 61.520],
  ["M9", 338.800, 63.520],
  ["M9", 349.600, 125.520],
  ["M9", 349.600, 127.520],
  ["M9", 349.600, 129.520],
  ["M9", 349.600, 131.520],
  ["M9", 349.600, 133.520],
  ["M9", 349.600, 135.520],
  ["M9", 349.600, 137.520],
  ["M9", 349.600, 139.520],
  ["M9", 349.600, 141.520],
  ["M9", 349.600, 143.520],
  ["M9", 338.800, 125.520],
  ["M9", 338.800, 127.520],
  ["M9", 338.800, 129.520],
  ["M9", 338.800, 131.520],
  ["M9", 338.800, 133.520],
  ["M9", 338.800, 135.520],
  ["M9", 338.800, 137.520],
  ["M9", 338.800, 139.520],
  ["M9", 338.800, 141.520],
  ["M9", 338.800, 143.520],
  ["M9", 392.800, 5.520],
  ["M9", 392.800, 7.520],
  ["M9", 392.800, 9.520],
  ["M9", 392.800, 11.520],
  ["M9", 392.800, 13.520],
  ["M9", 392.800, 15.520],
  ["M9", 392.800, 17.520],
  ["M9", 392.800, 19.520],
  ["M9", 392.800, 21.520],
  ["M9", 392.800, 23.520],
  ["M9", 382.000, 5.520],
  ["M9", 382.000, 7.520],
  ["M9", 382.000, 9.520],
  ["M9", 382.000, 11.520],
  ["M9", 382.000, 13.520],
  ["M9", 382.000, 15.520],
  ["M9", 382.000, 17.520],
  ["M9", 382.000, 19.520],
  ["M9", 382.000, 21.520],
  ["M9", 382.000, 23.520],
  ["M9", 392.800, 85.520],
  ["M9", 392.800, 87.520],
  ["M9", 392.800, 89.520],
  ["M9", 392.800, 91.520],
  ["M9", 392.800, 93.520],
  ["M9", 392.800, 95.520],
  ["M9", 392.800, 97.520],
  ["M9", 392.800, 99.520],
  ["M9", 392.800, 101.520],
  ["M9", 392.800, 103.520],
  ["M9", 382.000, 85.520],
  ["M9", 382.000, 87.520],
  ["M9", 382.000, 89.520],
  ["M9", 382.000, 91.520],
  ["M9", 382.000, 93.520],
  ["M9", 382.000, 95.520],
  ["M9", 382.000, 97.520],
  ["M9", 382.000, 99.520],
  ["M9", 382.000, 101.520],
  ["M9", 382.000, 103.520],
  ["M9", 425.200, 45.520],
  ["M9", 425.200, 47.520],
  ["M9", 425.200, 49.520],
  ["M9", 425.200, 51.520],
  ["M9", 425.200, 53.520],
  ["M9", 425.200, 55.520],
  ["M9", 425.200, 57.520],
  ["M9", 425.200, 59.520],
  ["M9", 425.200, 61.520],
  ["M9", 425.200, 63.520],
  ["M9", 414.400, 45.520],
  ["M9", 414.400, 47.520],
  ["M9", 414.400, 49.520],
  ["M9", 414.400, 51.520],
  ["M9", 414.400, 53.520],
  ["M9", 414.400, 55.520],
  ["M9", 414.400, 57.520],
  ["M9", 414.400, 59.520],
  ["M9", 414.400, 61.520],
  ["M9", 414.400, 63.520],
  ["M9", 425.200, 125.520],
  ["M9", 425.200, 127.520],
  ["M9", 425.200, 129.520],
  ["M9", 425.200, 131.520],
  ["M9", 425.200, 133.520],
  ["M9", 425.200, 135.520],
  ["M9", 425.200, 137.520],
  ["M9", 425.200, 139.520],
  ["M9", 425.200, 141.520],
  ["M9", 425.200, 143.520],
  ["M9", 414.400, 125.520],
  ["M9", 414.400, 127.520],
  ["M9", 414.400, 129.520],
  ["M9", 414.400, 131.520],
  ["M9", 414.400, 133.520],
  ["M9", 414.400, 135.520],
  ["M9", 414.400, 137.520],
  ["M9", 414.400, 139.520],
  ["M9", 414.400, 141.520],
  ["M9", 414.400, 143.520],
]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.write_gray"]
reason = "The ripple FIFO write pointer is Gray coded, so only one bit changes per rs_clk cycle as it enters its two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.request_toggle", "u_ring.u_registers.answer_toggle"]
reason = "Each ring handshake toggle changes once per access and then waits for the other side's toggle, so a two-flop synchronizer takes every change."

[[crossing]]
scheme = "qualified"
from = ["u_receiver.gen_word[*].pair"]
to = ["u_fifo.sample_out"]
reason = "A ripple FIFO word is read only once the synchronized Gray pointer shows it written, and eight words of depth keep it from being rewritten while it is read."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.request_write", "u_ring.u_link.request_address", "u_ring.u_link.request_data"]
to = ["u_ring.u_registers.tap_write", "u_ring.u_registers.address", "u_ring.u_registers.tap_data"]
reason = "The ring side holds the request from its toggle change until the answer returns, and the core side captures it under a clock gate enabled by the synchronized toggle edge."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.answer_data", "u_ring.u_registers.answer_unmapped"]
to = ["u_ring.u_link.ring_out_data"]
reason = "The core side sets the answer no later than its toggle change and holds it until the next request, and the ring side reads it only after the synchronized toggle edge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rs_rst_n", "ring_rst_n"]
to = ["u_reset.u_sync.stage1", "u_receiver.u_own_sync.stage1", "u_ring.u_link.u_own_sync.stage1"]
modes = ["func"]
reason = "Each reset pin enters its own clock domain only through a two-flop synchronizer whose output the flops use synchronously."

[[crossing]]
scheme = "reset"
from = ["u_reset.unit_rst_n", "u_receiver.cross_rst_n", "u_ring.u_link.cross_rst_n"]
modes = ["func"]
reason = "Each side's crossing reset reaches the other clock domain only through a two-flop synchronizer there."

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_lane*.lane_rst_n"]
modes = ["func"]
reason = "Each lane reset pin goes straight to the hardened lane, which takes it into lane_clk only through its own two-flop synchronizer (u_lane_reset_sync, a reset crossing of the lane's sign-off)."
