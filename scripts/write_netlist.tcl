write_verilog $::env(NETLIST)
