# Canceller lane, functional mode

set period 1000
set scan_mode func
source constraints/canceller_lane.tcl
