r16: clock entry buffer and latency trim
========================================

``make cts`` on the placed database of run r15 (RTL 55ccf17), with two
additions after the tree builder: a ``sg13g2_buf_16`` beside each clock pin,
and a latency trim that moves late branches up the tree. ``make repair``
then repairs setup and hold on the propagated clocks.

Cause
-----

Run r14's late path showed where the time went::

  0.318  0.810 ^ clkbuf_0_clk/X (sg13g2_buf_16)       0.49 ns of port wire before it
  ...
  0.188  1.696 ^ delaybuf_52_clk/X (sg13g2_buf_16)
  0.205  2.070 ^ delaybuf_48_clk/X (sg13g2_buf_16)
  0.171  2.241 ^ delaybuf_47_clk/X (sg13g2_buf_16)
  0.113  2.353 ^ delaybuf_46_clk/X (sg13g2_buf_16)
  0.233  2.586 ^ g_bank[0].u_bank.u_d_gate.u_cell/GCLK (sg13g2_slgcp_1)
  ...
         3.177 ^ g_bank[0].u_bank.d_slot[0]$_DFF_P_/CLK

The port, modelled as a ``sg13g2_buf_2``, drove the 800 um wire to the root
alone. The tree builder puts the clock gates and the macros on one tree and
pads it with delay buffers up to the free registers' latency, and the
registers behind a gate then come a whole subtree (0.6 ns) later.

Fix
---

The entry buffer takes 0.25 ns off every sink. The trim then moves, latest
first, a buffer or clock gate from its driver's output to the driver's input
while no register below it would come before the earliest register, until
the registers fit 0.55 ns and the macros sit 0.15 to 0.45 ns before the
registers' mean. It made 50 moves on this database.

================================= ============== ==============
figure (slow corner, estimated)   r14            r16
================================= ============== ==============
``clk`` registers, late arrival   2.606-3.262 ns 2.394-3.207 ns
macro clock pins, late arrival    2.785-2.980 ns 2.351-2.497 ns
``ring_clk`` registers            0.874-0.959 ns 1.042-1.138 ns
clock slew at sinks               0.175 ns       0.204 ns
setup WNS after the tree          -1.557 ns      -0.796 ns
================================= ============== ==============

The macros now come 0.16 to 0.31 ns before the registers' mean (2.66 ns), as
planned. The registers still miss: 3.207 ns is over the 3.0 ns insertion
limit and their spread of 0.81 ns is over the 0.6 ns skew limit. The late
ones sit behind bank 0's M and E clock gates, five buffer levels deep, and
every net above them already drives eight loads, the library's fanout
limit, so the one-level move finds no room. A trial that climbed up to six
levels to a net with room ran some branches onto distant nets and pushed one
register to 4.4 ns; it was not kept.

After ``make repair`` (setup margin 0.1 ns, hold margin 0.05 ns): setup
WNS -0.191 ns on a recovery check from ``u_reset_sync.stage2_q`` to a snoop
port register in the west, hold WNS +0.040 ns, 402 hold buffers.
