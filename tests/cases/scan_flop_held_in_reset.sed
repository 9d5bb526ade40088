# one clk chain flop held in reset, which only the shift simulation can see
/^ *sg13g2_sdf[a-z0-9_]* \\g_bank\[1\]\.u_bank\.e_addr\[0\]\$_DFF_P_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b0)/
