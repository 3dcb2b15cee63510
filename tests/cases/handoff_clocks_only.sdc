# Top hand-off constraints with clocks but no port budgets

set_units -time ps -capacitance fF
create_clock -name core_clk -period 1000 [get_ports {core_clk}]
create_clock -name rs_clk -period 2000 [get_ports {rs_clk}]
create_clock -name ring_clk -period 10000 [get_ports {ring_clk}]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_clk$lane -period 1000 [get_ports lane_clk$lane]
}
set_propagated_clock [all_clocks]
