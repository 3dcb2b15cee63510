# Bad constraints: functional mode with core_clk and every lane_clk at 400 ps

set core_period 400
set rs_period 2000
set ring_period 10000
set scan_mode func
source constraints/jitter_canceller.tcl
