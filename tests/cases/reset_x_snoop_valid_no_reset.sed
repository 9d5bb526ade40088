# snp0_valid register without its reset: the pin is tied high in a copy of the netlist
/\\g_snoop\[0\]\.u_snoop_out\.snp_valid\$_DFF/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
