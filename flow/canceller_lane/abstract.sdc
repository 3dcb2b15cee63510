# Canceller lane, constraints for the timing views

set period 1000
set scan_mode func
set views 1
source constraints/canceller_lane.tcl
