# Bad shift-mode constraints with the scan_in[0] input buffer disabled

source constraints/jitter_canceller_shift.sdc

# Cut the buffer, which leaves the pin behind it without a path
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets {scan_in[0]}] -filter "direction == input"]]
