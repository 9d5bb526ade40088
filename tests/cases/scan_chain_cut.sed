# ring chain cut ahead of ring_out_valid: its scan input is tied low
/^ *sg13g2_sdf[a-z0-9_]* \\u_ring_node\.ring_out_valid\$_DFF_PN0_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
