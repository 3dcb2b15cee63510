# Canceller lane, scan shift mode

set period 10000
set scan_mode shift
source constraints/canceller_lane.tcl
