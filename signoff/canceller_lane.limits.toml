# Lane partition limits, from the jitter canceller specification
kind = "block"
kit = "asap7"
cells = 46000                  # ceiling: twice the planned 23,000

[limits]
ir_drop_pct = 0.5              # the lane's share of the 3% per-rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"       # the layer budget holds for the supply grid and its pins too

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
name = "lane_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "pi_fclk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the lane's placed content at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4990
