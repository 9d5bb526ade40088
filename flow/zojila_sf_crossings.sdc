# Crossings between clk and ring_clk, and the asynchronous resets

# The register handshake passes only toggles and reset levels through two-flop
# synchronizers. We bound the wire into each first stage to one clk period, so
# that a toggle never takes longer to arrive than the held data beside it.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_*_sync.stage1_q*/D}]
# A synchronizer's first stage has no hold relation with the foreign clock.
set_false_path -hold -to [get_pins {u_*_sync.stage1_q*/D}]

# The held address, data and write flag of a ring access are steady from before
# the request toggle leaves the ring node until the acknowledge returns, so they
# need only arrive within the toggle's two-edge synchronization in clk.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_ring_node.access_*}] -to [get_clocks clk]
# Held access flops change only while no access is pending in clk.
set_false_path -hold -from [get_cells {u_ring_node.access_*}] -to [get_clocks clk]

# The held reply is steady from before the acknowledge toggle leaves zsf_regs
# until the next request, so it gets the same bound into ring_clk.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_regs.reply_*}] -to [get_clocks ring_clk]
# Held reply flops change only while the ring node waits for no answer.
set_false_path -hold -from [get_cells {u_regs.reply_*}] -to [get_clocks ring_clk]

# The reset ports get a zero delay on their own clock, so that every path from
# them has a start; the bound below then replaces that clock relation.
set_input_delay 0.0 {*}[at_mean_arrival clk] [get_ports rst_n]
set_input_delay 0.0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]

# rst_n and ring_rst_n assert asynchronously and release through their own
# reset synchronizer (or straight through in test mode). We bound the wire from
# each port to one clk period, which keeps the assertion tree compact.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Release is synchronized in the clock's own domain, so the ports have no hold relation.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
