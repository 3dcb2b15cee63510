# Jitter canceller, implementation constraints

set core_period 1000
set rs_period 2000
set ring_period 10000
set scan_mode flow
source constraints/jitter_canceller.tcl
