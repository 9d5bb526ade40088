# Gate netlist of a stage database, for the scan shift check before the final netlist exists
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_V)
