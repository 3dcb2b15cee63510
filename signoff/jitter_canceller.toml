# Top-level sign-off configuration
include = "signoff/jitter_canceller.limits.toml"
design = "designs/jitter_canceller.json"
patience = 4

# Where the lane's layout and timing views come from
[vars]
lane_results = "build/canceller_lane/results/asap7/canceller_lane/base"
lane_views = "build/canceller_lane/views"

[files]
synth = "build/jitter_canceller/results/asap7/jitter_canceller/base/1_2_yosys.v"
odb = "build/jitter_canceller/results/asap7/jitter_canceller/base/6_final.odb"
gds = "build/jitter_canceller/results/asap7/jitter_canceller/base/6_final.gds"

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
