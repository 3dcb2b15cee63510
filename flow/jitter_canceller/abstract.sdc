# Jitter canceller, constraints for the timing views

set core_period 1000
set rs_period 2000
set ring_period 10000
set scan_mode func

# Read the functional constraints without any driving cell
# write_timing_model adds a driving cell's delay into every arc from its
# port, and the receiver counts its own drivers. The shared constraints
# have no switch for this, so set_driving_cell is stubbed while they are
# read.
rename set_driving_cell abstract_set_driving_cell
proc set_driving_cell {args} {}
source constraints/jitter_canceller.tcl
rename set_driving_cell {}
rename abstract_set_driving_cell set_driving_cell

# Leave out the forwarded clocks and their code budgets
# write_timing_model turns a clock on an output into arcs from that output
# to itself. Deleting each clock also removes the fe code output delays
# that refer to it, as in the lane's views.
for {set lane 0} {$lane < 8} {incr lane} {
  delete_generated_clock [get_clocks pi_fclk$lane]
}
