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
