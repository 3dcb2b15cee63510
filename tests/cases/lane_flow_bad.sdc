# Bad lane constraints: a name that matches nothing, and scan_en left without a budget

set period 1000
set scan_mode none
source constraints/canceller_lane.tcl
set_input_delay 0 -clock core_clk [get_ports cfg_adapt_typo]
