# Top-level limits, from the jitter canceller specification
kind = "block"
kit = "asap7"
cells = 24000                  # ceiling: twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per-rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"       # the layer budget holds for the supply grid and its pins too

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "pi_fclk*"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "rs_clk"
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# DSP inputs from the abutting neighbor
[[timing.port]]
name = "dsp*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Ripple bus, source-synchronous with rs_clk: valid 700 ps before to 600 ps after the edge
[[timing.port]]
name = "rs_data*"
modes = ["func"]
input_ns = [0.6, 1.3]
against = "pin"

# Register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Front-end code: within 40 ps of the forwarded clock's edge
[[timing.port]]
name = "fe*"
modes = ["func"]
output_ns = [0.04, -0.04]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_code_throughput_pct"
min = 100

[[goal]]
figure = "bench_ripple_latency_cycles"
max = 24

[[goal]]
figure = "bench_swap_pause_cycles"
max = 10

# Outline at RTL freeze: the top's placed cells and SRAMs at 52% utilization,
# with each lane at its own 58% outline
[[goal]]
figure = "die_area_um2"
max = 59600
