# one ring chain flop clocked from clk
/^ *sg13g2_sdf[a-z0-9_]* \\u_ring_node\.ring_out_data\[0\]\$_DFFE_PN0P_ /,/;/s/\.CLK([^)]*)/.CLK(clk)/
