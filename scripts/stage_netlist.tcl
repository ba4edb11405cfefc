read_db $::env(DESIGN)
write_verilog $::env(NETLIST)
