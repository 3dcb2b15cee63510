# Jitter canceller, scan shift mode

set core_period 10000
set rs_period 10000
set ring_period 10000
set scan_mode shift
source constraints/jitter_canceller.tcl
