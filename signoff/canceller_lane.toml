# Lane partition sign-off configuration
include = "signoff/canceller_lane.limits.toml"
design = "designs/canceller_lane.json"

[files]
synth = "build/canceller_lane/results/asap7/canceller_lane/base/1_2_yosys.v"
odb = "build/canceller_lane/results/asap7/canceller_lane/base/6_final.odb"
gds = "build/canceller_lane/results/asap7/canceller_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/canceller_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canceller_lane_shift.sdc"]

# The bench of the top instantiates the tap and history SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"
