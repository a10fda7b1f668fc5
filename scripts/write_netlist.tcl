# Netlist of a saved stage
read_db $env(NETLIST_ODB)
write_verilog $env(NETLIST_V)
puts "write_netlist: $env(NETLIST_V) from $env(NETLIST_ODB)"
