# Netlist of a placed or routed database

read_db $::env(NETSIM_ODB)
write_verilog $::env(NETSIM_NETLIST)
puts "Netlist written: $::env(NETSIM_NETLIST)"
