# Write the Verilog netlist of a saved layout for the hand-off

read_db $env(NETLIST_DB)
write_verilog $env(NETLIST_OUT)
