r14: first clock trees
======================

``make cts`` builds the trees of ``clk`` and ``ring_clk`` on the placed
database of RTL 2853860 (tracker depth 8), legalizes the new buffers, reads
the functional SDC again with ``::clock_tree_built`` set, so that the port
budgets count from the tree's mean arrival, and writes ``7_cts.odb``. It took
about 45 s on 8 threads. No timing repair follows the tree yet.

The tree is built from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with a
``sg13g2_buf_16`` root::

  clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers 200 -apply_ndr none

Leaf clusters hold at most 8 sinks because of the library's fanout limit.
The tree builder splits ``clk`` into a tree for the 28 macro clock pins and
the 132 clock gates and one for the 612 free-running registers, then builds a
tree behind every clock gate, 139 clock nets in all. It adds 1,700 clock
buffers and 739 dummy loads, and the design area grows from 2,165,945 to
2,259,740 um2 (61% of the core). After legalization ``check_placement``
passes.

Results at the slow corner (1.08 V, 125 C) with estimated parasitics,
propagated clocks and 5% derates:

=================================== ====================== ===============
figure                              value                  target
=================================== ====================== ===============
``clk`` insertion, registers (late) 2.606 to 3.262 ns      at most 3.0 ns
``clk`` insertion, macro clock pins 2.785 to 2.980 ns      about 0.3 ns
(late)                                                     before registers
``clk`` latency, early to late      2.358 to 3.262 ns
``clk`` skew, registers and macros  0.656 ns (late),       within 0.6 ns
                                    0.904 ns (early/late)
``ring_clk`` insertion (late)       0.874 to 0.959 ns
clock slew at sinks                 0.175 ns at most       at most 0.5 ns
setup WNS, TNS                      -1.557 ns, -42.622 ns
hold WNS                            -0.453 ns
=================================== ====================== ===============

The early figures come from ``report_clock_latency -scenes slow``, the late
arrivals at the 28 macro ``A_CLK`` and ``B_CLK`` pins and at every register
from the stage's own read-out of the rising clock at each pin. Without
``-scenes``, ``report_clock_latency`` takes its early figure from the fast
corner and shows a skew of 2.2 ns. ``report_clock_skew -setup`` gives 1.65 ns
for ``clk``, but its target there is a clock gate's clock pin (gating check),
not a register.

The insertion and skew are off because the tree builder balances neither
the macro and clock-gate tree against the tree of free-running registers nor
the gated subtrees against each other, so the registers' arrivals spread over
0.66 ns, the macros land in the middle of that spread instead of 0.3 ns
early, and the last of 335 registers arrive after 3.0 ns. A first try with
``-clk_nets {clk ring_clk}`` built no tree behind the clock gates (9.7 ns of
slew at their registers), and a buffer distance of 100 um gave 10 to 11
buffer levels and 4.0 ns of insertion. Both are dropped.

Open after this run:

- The macros are not clocked early. That needs the macro clock pins taken
  off the generated tree and hung on an earlier tap, or a shorter trunk to
  them, together with balancing of the gated branches to bring the late
  registers under 3.0 ns.
- The worst setup paths are clock gating checks from ``l2_res1_ready`` to
  the result entries' clock gates in bank 1 (-1.557 ns). The gates sit at
  about 1.5 ns on the tree while the port budget now counts from the mean of
  2.9 ns, and the enable net of ``g_entry[8]`` has a slew of 1.60 ns against
  the 1.2 ns limit.
- Hold misses up to -0.453 ns remain at the macros' ``B_DIN`` pins, and one
  ``B_DIN`` pin is 0.02 ns over its 0.60 ns slew limit. Hold repair after the
  tree is the next stage.
