# Canceller lane, implementation constraints

set period 1000
set scan_mode flow
source constraints/canceller_lane.tcl

# Repair the DSP inputs' hold 20 ps beyond the budget
# Flat timing at the top read these inputs 8.5 ps short of hold at FF
# (flat-2), where the lane alone had passed: the top's clock path to the
# lane pin carries the OCV derate, which the lane's own frame does not see.
set_input_delay {*}$core -min -20 $dsp
