read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
