# Top hand-off constraints with a port that the top does not have

set_units -time ps -capacitance fF
create_clock -name core_clk -period 1000 [get_ports {core_clk}]
set_input_delay 450 -clock [get_clocks {core_clk}] [get_ports {dsp8_votes[0]}]
