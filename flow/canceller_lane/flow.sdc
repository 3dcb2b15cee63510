# Canceller lane, implementation constraints

set period 1000
set scan_mode flow
source constraints/canceller_lane.tcl
